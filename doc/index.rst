Batik-WBP
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   protocol_models
   release
