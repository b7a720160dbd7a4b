Packet scheduler subsystem
==========================

.. toctree::
   :maxdepth: 1

   Interface specification <interface>
   Design plan <plan>
   Design review <design_review>
   Top level <top>
   Tag engine <tag_engine>
   Port scheduler <port_scheduler>
   Partition flow <flow>
   Floorplan note <floorplan>
   Verification <verification>
