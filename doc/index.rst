Packet scheduler subsystem
==========================

.. toctree::
   :maxdepth: 1

   Interface specification <interface>
   Design plan <plan>
   Design review <design_review>
   Verification <verification>
