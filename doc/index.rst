Whistler-LSS
============

The linear swept-sphere intersector of one GPU ray-tracing core, in ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   design_review
   schedule
   fma
   recip
   frontend
   backend
   model
   flow
   releases
   ../runs/index
