Motion and sharpness statistics engine
======================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   band_protocol
   reference_model
