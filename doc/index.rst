Luino-CAB documentation
=======================

Luino-CAB is the call-auction book and indicative-price publisher of one
exchange matching engine, hardened in ASAP7 at 850 MHz as a top block with
four identical partitions.

- `Specification <spec.rst>`_ describes the function, the pipeline, the
  memories, clocks, resets and scan, and the floorplan and power plan.
- `Interface <interface.rst>`_ lists the ports, formats and registers, and
  what happens where requests meet.
- `Design review <design_review.rst>`_ keeps the faults found in the plan,
  their fixes and the tests that cover them.
- `Integration notes <integration.rst>`_ tell you how to connect the block
  in a chip and which views it is delivered with.
