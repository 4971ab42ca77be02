T21: a crossbar fence for each pipe, tried and taken out
========================================================

T20d fenced the crossbar in one box at 35%, and the global placer still packed its cells at 60% in the box's
upper part. T21 tried nine fences in the same box, on T20d's floorplan otherwise (uncommitted change on commit
00a54a5, placement and congestion check only). A script walked back from each line register through the
crossbar's logic and gave every cell that feeds the lines of one pipe only to that pipe's fence. The other
cells, those that feed several pipes, went to a shared column in the middle of the box.

=================================== ========== ======================================================
Fence                               Cells      Box
=================================== ========== ======================================================
shared logic, middle column         5,182      907 µm², 16 µm wide, the box's whole height
pipe 0                              1,244      513 µm², west half, top
pipes 1 to 7                        942 to 944 about 403 µm² each, stacked down their half
=================================== ========== ======================================================

The shared logic turned out to be 40% of the crossbar's cells: each source's beat, with the header multiplexed
in, feeds all sixteen lines. In one 16 µm column its outputs fanned out sideways to all eight pipe fences::

    T20d   congestion check   4,735 overflows
    T21    congestion check  66,589 overflows (M3 18,303, M2 14,629, M4 13,431)
           x 130 to 170 µm, y 80 to 140 µm: horizontal 32,963, vertical 28,591

Setup after placement repair stayed at −116.0 ps. The change was taken out. A split by pipe sends every beat wire across
the box to all eight fences; a split that keeps the beat logic beside the lines it feeds, such as one by bit
slice, has not been tried.
