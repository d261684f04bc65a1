Como-WBD
========

Como-WBD is the compressed weight broadcast decoder of one cluster. It keeps
compressed weight tiles in a 32 KB store and decodes each tile in up to four
slices at once. Each slice expands its records into 32-lane vectors of 8-bit
weights and drives them, gated by per-layer lane masks, onto four leaf ports
of four PE columns each. The block delivers 128 weights per cycle at 1.0 GHz
in ASAP7.

Start with the specification for the design, its floorplan and clocking. The
interface specification defines what you see at the ports and registers, and
the integration notes tell you how to place, connect and time the block.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   budgets
   protocol_model
   verification
   integration
   design_review
