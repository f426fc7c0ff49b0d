Motion and sharpness statistics engine
======================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   releases
   band_protocol
   reference_model
