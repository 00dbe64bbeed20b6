Band detector
=============

The band detector of the 4K frame-rate converter finds bands of scrolling text
in the luma stream, measures their speed and corrects the motion vectors inside
them. It is one flat ASAP7 block at 1.0 GHz with eight SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   power
   constraints
   design_review
   release_notes
