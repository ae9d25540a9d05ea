Goldeneye-TDI
=============

Goldeneye-TDI feeds exposure masks to one 1,024-column quarter of the pixel array of a reflective e-beam writer. It takes image rows from a 750 MHz data link, corrects each column's gray level with its own gain and offset, keeps the last 64 rows, and returns 31 masks of 256 bits per slice after every row-shift request, at one image row per 32 cycles of its 1.0 GHz core clock. The design is built in ASAP7 as the top level ``tdi_feeder`` with four ``tdi_slice`` partitions and one ``dose_corrector`` partition, about 109,000 cells and 28 macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partitions
   budgets
   design_review
   integration
   checks
