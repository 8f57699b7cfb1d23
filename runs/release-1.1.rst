Release 1.1
===========

The release is commit 709a5e9. A clean clone of b10a95d, with an empty
``build/`` on a 15-core machine, went through ``.ci/run`` (which runs
``make ci``, here with ``CI=true`` and an empty ``HOME``), then
``make signoff SIGNOFF_FLAGS=--release``, then ``make -j2 handoff``.
With the flag, ``make signoff`` runs ``signoff run --release`` on all
three configurations in place of the plain runs, so the release bars
were judged in the same build. Release 1.0 was rebuilt from its frozen
sources in the same run, and the ECO top was built from it. The
hand-off failed on one line of the scan description. Commit 709a5e9
fixes that in ``flow/handoff.mk`` alone, and the same clone ran the
hand-off again at that commit. The commits after 709a5e9 change only
documents.

An earlier release run, of commit 5f938f0, was cut off after its three
sign-off runs had passed, while the own checks on the ECO top were
running. Its own checks and hand-off never finished. It does not count,
and this run replaces it.

Results
-------

==================================================  =========================================================
Step                                                Result
==================================================  =========================================================
``.ci/run`` (``make ci``)                           passed, 594 s
``make signoff SIGNOFF_FLAGS=--release``            passed, 6,984 s (116.4 minutes)
``signoff run --release`` on ``cab_part``           SIGNOFF PASS, 28 checks passed, ``lock`` not applicable
``signoff run --release`` on ``cab_top``            SIGNOFF PASS, 29 checks passed, ``lock`` not applicable
``signoff run --release`` on ``cab_top_eco``        SIGNOFF PASS, 30 checks passed, ``lock`` not applicable
``signoff run --only lock`` in the same clone       PASS for each of the three configurations
Own checks on both tops (in ``make signoff``)       every check passed, and each failure run failed
``make -j2 handoff``                                ``handoff-1.0`` passed; ``handoff-1.1`` FAILED (see below)
``make -j2 handoff`` at 709a5e9, same clone         passed, 3,824 s; both hand-offs complete
==================================================  =========================================================

The first ``make -j2 handoff`` (3,434 s) built the views of release
1.0. Its top's timing models agreed with flat timing in every mode and
corner, within 7.1 ps (``shift`` FF, setup of ``scan_in[1]``). It then
failed in ``handoff-1.1``::

  handoff: FAIL doc/scan-1.1/cab_top_segments.txt does not describe the chains of the final layouts

The hand-off regenerates the top's scan description from the ECO
layout's chain lists and requires the handed-off files to equal it.
Its copy lacked the title line that the ECO's finish stage writes into
``doc/scan-1.1``, and that line was the only difference: the chains were
equal. Commit 709a5e9 writes the same title line in ``flow/handoff.mk``
and changes nothing else. No stage of ``make ci`` or ``make signoff``
reads that file, so their results above hold for 709a5e9 as well. The
same clone, checked out at 709a5e9, ran ``make -j2 handoff`` again:
it passed in 3,824 s. ``build/handoff-1.1`` holds every view listed in
its manifest (GDS, LEF, Liberty at SS, TT and FF for each mode,
netlists, SPEF, an SDC per mode, the scan description and the IR
results), and both files of ``doc/scan-1.1`` describe the chains of the
final layouts. The ECO top's timing models agreed with flat timing in
func, shift and capture at every corner, within 7.1 ps, again at the
setup of ``scan_in[1]`` in shift at FF. The release 1.0 hand-off was
built again in this run with the same result.

The main figures of the run:

==========================================  ======================  ======================
Figure                                      Release 1.0 top         ECO top
==========================================  ======================  ======================
Setup, hold (sign-off)                      +85.0 ps, +13.3 ps      +52.3 ps, +12.7 ps
IR drop at 1.0x (sign-off)                  0.95%                   0.95%
Power at the workload (TT)                  99.5 mW                 99.7 mW
Cells (synthesis)                           15,197                  16,044
Cells added, moved; nets rerouted                                   1,056, 8; 1,635
Coverage, lines and branches                99.9%, 99.6%            99.9%, 99.6%
Mutants, all and control (release bars)     30/30, 20/20            30/30, 20/20
==========================================  ======================  ======================

The partition gave +30.0 ps of setup and +9.0 ps of hold, 0.43% of IR
drop and 19.8 mW, as in release 1.0, and its mutants stand at 29/30 and
18/20 at the release bars with the survivors listed in ``mutants.rst``.

The clone held no copy of the locked limits beside it, so ``lock`` was
not applicable in the three release runs. It was run on its own in the
same clone afterwards, with the locked limits in place, and passed for
each configuration: ``signoff/`` in the release equals the lock.

The own checks on the ECO top gave the figures of the ECO's record again:

- flat timing: setup +26.5 ps (SS) and hold +9.4 ps (FF) in func,
  shift and capture; insertion 465.8 ps and skew 85.8 ps at SS (288.1
  and 44.6 ps at FF); shift group edges within 81.5 ps of 2.0 ns at SS
  and 43.7 ps at FF.
- IR drop: func at 1.25 times the workload 2.557% on VSS (top grid
  1.597%, partition 0.960%); worst shift group ``shift_g4`` 1.828% on
  VSS; the top's power in the check 104.18 mW against sign-off's record
  of 99.74 mW.
- shift simulation: 64 chains, 80 loads, 33,076 shift cycles and 15
  capture pulses without an error, and 0 unknown bits at ``scan_out``
  with all 64 masks open after one or two capture pulses.
- layout and scan targets: 374 cycles a load (370 for the longest chain,
  as ``doc/scan-1.1`` describes, and 4 for the masks), at most 800.
- four-state reset: no unknown control output at either level.

On the release 1.0 top the same checks gave the figures of
``release-1.0.rst``: flat +26.5 / +9.4 ps, insertion 464.9 ps, skew
85.3 ps, shift edges within 80.5 / 43.1 ps, IR 2.553% func and 1.828%
for the worst shift group, and 362 cycles a load.

Not checked
-----------

What release 1.0 left unchecked holds for the ECO top too
(``release-1.0.rst``). The ECO and its hand-off add:

- The ECO repairs timing only on the paths that it changed. Its worst
  setup path, the new counter's carry chain, has 52.3 ps at SS, against
  85.0 ps before the change.
- ``flow/cab_top_eco/connect.tcl`` traces the released chains again with
  code much like that of ``flow/scan_stitch.tcl`` and
  ``scripts/check_scan.tcl``. Sharing it would change an input of the
  frozen placement stage, which would then be built again.
- ``flow/handoff.mk`` repeats the title line of the ECO's scan
  description that ``flow/eco.mk`` writes. ``flow/eco.mk`` is an input of
  every ECO stage, so changing it to share the line would build the ECO
  again.
