wendover-ime
============

wendover-ime is the integer motion search unit of an HEVC encoder. It searches one 64x64
CTU against one reference picture every 4,096 cycles at 1.06 GHz, with eight hardened
search engines in an L-shaped top built in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   scan
   integration
   results
   design_review
