T17: global routing with less of M2 and M3
==========================================

T16's detailed route crowded M2 and M3 in the crossbar fence while M6 and M7 stayed mostly free
(runs/T16_top_routed_views_droute.rst). Run T17 routed T16's tree stage globally again with the layer
adjustments raised on the lower layers, so that the global router would leave room for pin access there and
lift long wires. Only the global-route stage ran, from a copy of flow/route_top.tcl outside the checkout.

================================================= ========================= =========================
Setting or figure                                 T16                       T17
================================================= ========================= =========================
Layer adjustment, M2 / M3 / M4 and M5 / M6 and M7 0.20 / 0.20 / 0.20 / 0.10 0.50 / 0.45 / 0.25 / 0.10
Global-route time                                 992 s                     2,288 s
Overflows                                         44                        2,890
M6 and M7 usage                                   13.5%, 15.8%              21.9%, 24.0%
Setup and hold on the global routes               −392.9, −41.5 ps          −441.8, −226.7 ps
================================================= ========================= =========================

The overflows lie where T16's detailed-route violations did, in the crossbar fence::

    M2   965227   332966   34.50%   2 / 1 / 344
    M3  1264695   726033   57.41%   1 / 2 / 569
    M4  1436043   505147   35.18%   4 / 1 / 612
    M5  1461845   830220   56.79%   1 / 3 / 439
    M6  1856159   405565   21.85%   3 / 1 / 518
    M7  2694098   646433   23.99%   1 / 3 / 408

Of the 2,212 congested cells that the report lists, 1,465 lie in x = 125 to 200 µm, y = 75 to 100 µm, inside the
crossbar's box (x 97 to 214, y 63 to 103 µm). The layers above M5 take more wires but overflow there too, so the
crossbar's box has too few tracks for its wires on every layer, whatever share the lower layers keep. The
setting was not taken into the flow, and no detailed route ran. The next change is to the floorplan: a larger
crossbar box, which the free spine beside the allocator and the pass-through register can give, so that its
wires spread over more tracks.
