Packet scheduler subsystem
==========================

The subsystem is described in these documents.

=======================  ====================================================================
document                 contents
=======================  ====================================================================
Interface specification  ports, words, registers and scheduling rules
Design plan              structure, sizes, floorplan, clocking and budgets
Design review            failing cases found in the plan, their fixes and what covers them
Top level                edge logic, bus stations, configuration decode, decision output
Tag engine               lane pipeline, forwarding, virtual time and old tags
Port scheduler           calendar tree, search, dequeue and their hazards
Partition flow           how the partitions are built through placement
Floorplan note           the top's outline, partitions, stations, pins, grid and clock taps
Clock note               the H-tree, its taps, the top's own branch and the latency budget
Verification             reference model, testbench, runs and results
Project checks           the project's checks of the targets that sign-off does not measure
Partition budgets        port budgets of the partitions, their clock latency and boundary slack
Hand-off note            the hand-off package, its corners, clock, power, scan and known limits
=======================  ====================================================================

.. toctree::
   :hidden:

   interface
   plan
   design_review
   top
   tag_engine
   port_scheduler
   flow
   floorplan
   clock
   verification
   checks
   partition_budgets
   handoff
