M1: mutants of mmf_top
======================

``signoff run signoff/mmf_top.toml --only mutants`` on the first complete RTL (commit 179a0ea) caught 25 of 30
mutants over all modules, against a bar of 26, and 15 of 20 in control logic, against 14. Each survivor
pointed at behaviour that the bench drove but never judged. Directed checks were added to existing runs, each
seen to fail with its mutant applied by hand to a scratch copy of the RTL and to pass without it.

============ ============================================== =================================================
Survivor     What the bench missed                          Check added
============ ============================================== =================================================
6            ``PIPE_DROPPED`` of pipe 0 with a non-zero     Pipes 0, 6 and 7 disabled, exact drop counts
             count                                          (``test=registers``)
10           An errored last word that waits in the skid    Underrun on all four sources with pipe 0 held
             register                                       not ready (``test=registers``)
17           ``scan_mode`` at the root mux                  Scan mode with ``scan_en`` low: ``tm_out`` moves
                                                            only on ``scan_clk`` and every ``pipeN_clk_out``
                                                            follows it (``test=rate``)
25           A packet on line 1 beside a stalled line 0     Source 3 on line 1 must end within five pipe
                                                            cycles of the stalled packet (``test=registers``)
102, 106     The underrun end of sources 0 and 1            As for 10, ``FLAGS`` read exactly
111          ``PIPE_CTRL.enable`` on pipe 7                 As for 6
============ ============================================== =================================================

The rerun on the RTL of commit 6f6acf1 caught 29 of 30 and 18 of 20. Three mutants survive, and none of them
changes any output of the top.

* Survivor 7 sets a ``meta`` bit on beats that are neither first beats, second header beats nor last beats.
  The partition reads ``meta`` only on those three kinds of beat.
* Survivor 105 leaves a write-pointer synchronizer of pipe 5 out of the pipe reset. It differs only during the
  reset and two pipe cycles after it, while the order unit still waits for the link request to fall and reads
  nothing, and ``ctl_drained`` is held low by the closed link.
* Survivor 107 loads ``entry_header`` in every cycle. An entry's two beats always arrive in consecutive cycles,
  so the register holds the right value whenever it is used.
