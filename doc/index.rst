===========
Urtica-VCAP
===========

Urtica-VCAP is the video capture and frame-rate adapter of one channel of the emulator video
bridge, a flat ASAP7 block.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
