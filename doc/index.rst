Packet scheduler subsystem
==========================

The documents of the subsystem, by title:

- Interface specification: ports, words, registers and scheduling rules
- Design plan: structure, sizes, floorplan, clocking and budgets
- Design review: the failing cases found in the plan and what covers them
- Top level: edge logic, bus stations, configuration decode and decision output
- Tag engine: lane pipeline, forwarding, virtual time and old tags
- Port scheduler: calendar tree, search, dequeue and their hazards
- Partition flow: how the partitions are built through placement
- Floorplan note: the top's outline, partitions, stations, pins, grid and clock taps
- Verification: reference model, testbench, runs and results
