PUMICE-PTW
==========

PUMICE-PTW is the page table walker of one GPU shader engine, built in ASAP7
for a 900 MHz core clock as four walker slices and a top. These pages hold
its specification, its interface, the integration notes, its design review,
the protocol models and the floorplan with its budgets.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   release
   protocol_model
   floorplan_and_budgets
   design_review
