Metal-only change of the 1 GHz top
==================================

Release 1.3's change makes ``STATUS[4]`` (``RANGE_REFUSED``) the cause of
the last refused ``BASE`` write. It is made on the routed base top
``cab_top_1g`` as the level ``cab_top_1g_eco``, from spare cells alone:
no cell is added, removed, resized or moved. The RTL and bench patches
are ``eco/refusal-cause-rtl.patch`` and ``eco/refusal-cause-bench.patch``.
This record gives the netlist edit, the nets and layers that changed, the
route, the checks and what failed on the way. The trial and the spare
clusters are in ``spare-cells.rst``.

Netlist edit
------------

``flow/cab_top_1g_eco/find_taps.py`` finds the base's nets that the
change reads and checks the change's gates
(``flow/cab_top_1g_eco/gates.tcl``) on them against ``cab_regs``' function
by simulation. On the base of commit 69f77a9 it found every tap at the
same nets as in the trial on release 1.2, and passed. ``change.tcl`` then
takes, gate by gate, the free spare of the gate's kind nearest to its
inputs, connects its inputs in place of their ties and gives its output a
net. The last gate takes over the load of the old read bit, the input of
the multiplexer ahead of ``u_reg_core/ack_rdata[4]``.

=================== =========== ===================== ==================
Gate                Spare       Reads                 Longest connection
=================== =========== ===================== ==================
above_16 (NAND3)    spare_3     three compare terms   8.0 um
in_range (NOR3)     spare_3     bits 15, 14, above_16 16.4 um
refused_above       spare_3     ``base_refused``      45.4 um
range_next (AO22)   spare_4     hold or load          32.6 um
range_next_n        spare_4     core reset            30.6 um
range_refused       spare_4     flop, D               0.7 um
range_refused_n     spare_4     flop output           1.2 um
status_range        spare_4     ``status_select``     26.2 um
read_status (XOR2)  spare_6     old read bit          26.3 um
=================== =========== ===================== ==================

The flop is ``spare_4_sdfh_0``. In the base it is already on group 0's
clock and on its scan chain, so neither the clock tree nor the chains
change. It stores the complement of the bit, so its output ``QN`` is the
bit itself, and the read path and the hold term take it directly.

Nets and layers
---------------

The edit changes the pins of 23 nets: 5 tie nets and the old read bit,
which lose pins, 8 new nets between the spares, and 9 nets of the base
that gain a load (``base_refused``, ``status_select``, the three compare
terms, write data bits 15 and 14, the core reset and the flop's chain
net). ``route.tcl`` marks every other signal net ``dont_touch``, removes
the wires of the 23 nets and routes them again. Keeping the wires of the
nets that only gained a load was tried first: the router then moved
neighbours of theirs to make way (2 and, with the new routes held to M2
to M4, 3 nets without a change), so every changed net is routed anew.

``layers.py`` compares the final DEF with the base's, net by net and
layer by layer::

  nets_with_new_pins 23
  nets_rerouted 23
  nets_rerouted_without_new_pins 0
  layers_changed M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
  masks_changed 11

========= == == == == == == == == == == ==
Layer     M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
Nets      23 23 23 21 21 9  9  8  8  2  2
========= == == == == == == == == == == ==

M6 and V5 change for two nets only. ``status_select``'s base route used
M6, and ``base_refused``'s new one does. M7 and above keep the base's
shapes. The change therefore needs 11 masks: M1 to M6 and V1 to V5.

Route and timing
----------------

The route took 13 s on 6 threads and left no router fault, which the
stage would stop on. In the flow's own timing the change kept the base's
slack: setup +25.7 ps and hold +41.7 ps at SS, +162.8 ps and +17.9 ps at
FF. The new paths are short: the longest new connection is 45.4 um.

Sign-off
--------

``signoff/cab_top_1g_eco.toml`` includes ``signoff/cab_top_1g.limits.toml``.
Its ``[frozen]`` table starts from the base top's final DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with no exception, and its goal on ``nets_rerouted`` is
23, the change's netlist. ``equiv`` compares the final netlist with the
synthesis of the patched RTL, and passed with the spare flop in place of
the RTL's ``range_refused`` register.

The measured ``make signoff`` on a clean clone of commit 88d97af (with
``--record``, 10,745 s) gave SIGNOFF PASS for ``cab_top_1g_eco`` and ran
the own checks on it, each with its failure run: no unknown control
output after reset, the shift simulation through all 64 chains with 80
loads and 0 errors, flat timing at +28.1 ps setup and +10.1 ps hold with
472.4 ps insertion and 70.3 ps skew, IR 2.07% summed at 1.25 times the
workload and at most 1.64% for a shift group, and the layout and scan
targets (SLVT 6.2%, 367 + 4 shift cycles, 283 pins at release 1.1's
places). Its hand-off (``build/handoff-1.3/change``) has top models
within 6.4 ps of flat timing in every mode at SS, TT and FF.

What failed on the way
----------------------

- The first edit made the range compare again from the register bits
  (20 gates over five clusters, 67 nets, M1 to M7 changed, 13 masks).
  The trial showed three of the compare's terms as nets of the base, and
  the change takes them (``spare-cells.rst``).
- The first run of ``change.tcl`` stopped on connecting a ``dont_touch``
  spare (``ODB-0369``); it now lifts the flag while it connects and sets
  it again.
- The tap finder's failure case first changed nothing, because the base's
  OR2 had moved to another threshold voltage; the case now matches any.
