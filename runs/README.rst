Runs
====

Each row is a run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 35 ps of setup uncertainty, in
picoseconds. Before the clock tree, clocks are ideal and wires are estimated
from the placement, so placed figures are estimates of the final layout.
Overflow and DRC are blank until global and detailed routing have run.

======================  ==========  ========  =====================  ======  =======  =========  ========  ===  =================
Run                     Commit      Level     Stage reached          WNS     TNS      Hold       Overflow  DRC  Core area (um2)
======================  ==========  ========  =====================  ======  =======  =========  ========  ===  =================
first-synthesis         (note 1)    cab_part  synthesis              -126                                            
first-synthesis         (note 1)    cab_top   synthesis              -39                                             
first-placement         (note 1)    cab_part  placement              +26     0        +22                       17,536
first-placement         (note 1)    cab_top   placement              -456    -38,800  +5                        104,351
placement-after-fixes   6e9be91     cab_part  placement              0       0        -4 (2)                    17,313
placement-after-fixes   6e9be91     cab_top   placement              -1      -1       +11                       103,366
======================  ==========  ========  =====================  ======  =======  =========  ========  ===  =================

Notes

1. The first synthesis and the first placement ran on the RTL as first
   integrated, before it was committed. The RTL that the records describe
   landed in commits 9d0d951 and 5741642, and their fixes in aec0137.
2. A scan input to a scan flop's SI pin, with ideal clocks. Hold is repaired
   after the clock tree.

Records
-------

- `first-synthesis.rst`: cell counts per level and the choice of
  ``INSTR_PER_PART``.
- `first-placement.rst`: the top's long wires, their RTL fixes and the
  placed timing of both levels.
- `mutants.rst`: the surviving mutants and what answered each.
