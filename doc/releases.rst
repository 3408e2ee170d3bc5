Release notes
=============

A release is named by the commit that its release run built from a clean
clone. The run rebuilds both levels from the sources with ``make signoff``,
runs the sign-off command and the project's own checks, and then builds the
hand-off views with ``make handoff``. Its figures are recorded in runs/ under
the run's name and in runs/signoff.csv. A tag may mark the commit, but these
notes and the README name the commit itself.

Release 1.0
-----------

Release 1.0 is commit ``7d4df9e``, built by run release-1.0
(``make signoff CPUS=0-14 SIGNOFF_FLAGS=--record`` from a clean clone, about
one hour). Commit ``18b94c0`` adds the run's record and the clock arrival
runs of mode ``shift`` and changes no layout script, and the hand-off views
of the release were built at commit ``781df97`` from the same build folder.

Signed off
~~~~~~~~~~

Both levels gave SIGNOFF PASS (``decode_part`` 28 checks, ``feeder_top``
29 checks) and every own check passed.

======================================  =================================
Figure                                  Release 1.0
======================================  =================================
top setup and hold slack                +5.5 ps, +3.9 ps
partition setup and hold slack          +164.5 ps, +9.3 ps
flat setup and hold slack               +5.3 ps, +2.5 ps
insertion through both levels, SS       534.7 ps
skew through both levels, SS and FF     90.2 ps, 61.6 ps
partition skew                          53 ps
latest tensor port register, SS and FF  515.4 ps, 325.0 ps
static drop, top                        2.00% VDD, 2.11% VSS
static drop, partition                  0.38% VDD, 0.28% VSS
hold buffers, top and partition         3.08%, 2.95% of cell area
SLVT share                              4.7% of cells
mutants, top and partition              93% (control 80%), 90% (85%)
throughput                              481.1 symbols per kcycle per decoder
======================================  =================================

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

These items passed every limit but were left as known weaknesses:

- Six sign-off mutants survived at each level. For the top's mutant 94
  (decoder 5 reports a bad code where it should wait for data) no run
  reached the case.
- The reference model and the RTL differed on a last data beat with a broken
  ``tkeep`` and on data packets of more than 64 bytes, which no test sent.
- 32 ``OAI221xp5`` gates in the tensor writer's link units drove nothing, and
  the top's netlist had 48 outputs without a load.
- The top's drop passed with each bump modelled as a 16 um pad on two straps
  of its rail. With one source point a bump it read 3.17% on VDD and 4.18%
  on VSS (run route-top-fences).
- The flat hold slack was +2.5 ps at FF with the 8 ps uncertainty kept.
- The clock trunk was left to the tree builder. Partition instances were
  clocked up to 26 ps apart at SS, paired by column.
