Wimborne-DPH
============

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   clock_plan
   integration
   verification
   design_review
