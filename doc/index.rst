Hoylake-ACQ
===========

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP, one flat ASAP7 block at 1.0 GHz. Start with the specification for the
design, and use the interface page when you program or verify the block.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   verification
   release_notes
