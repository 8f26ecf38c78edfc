Azulene-CCE
===========

Azulene-CCE is the scatter-allgather broadcast engine of one network port of an
HPC NIC, built in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   bus_plan
   interface
   units
   integration
   design_review
   release_notes
