Jaeger-QCU
==========

Jaeger-QCU is the quad compaction unit of a mobile GPU's shader front end. One
unit serves each shader cluster. It packs the pixels of rasterizer quads into
16-lane warps for the cluster's four shader cores and returns the shaded quads
to the blender in primitive order, at one quad a cycle in and out.

The unit is built in ASAP7 at 1.0 GHz as the top ``qcu_top`` with one hub
partition ``qcu_hub`` and four copies of the slice partition ``qcu_slice``,
about 119,000 cells and 30 SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   slice
   hub_top
   physical
   top_physical
   verification
   integration
   design_review
