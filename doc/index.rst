Muskie-OTE
==========

Muskie-OTE is the ownership-transfer cache engine of one controller in a
dual-controller storage array, implemented flat in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
   status
