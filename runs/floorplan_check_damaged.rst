Floorplan check on a damaged input
==================================

The floorplan check was run once on inputs damaged on purpose in
``build/port_scheduler/damaged/``, to see it fail. The damaged settings file is the flow's
``vars.sh`` with ``MAX_ROUTING_LAYER`` set to M7. The damaged database is the placed port
scheduler with the next-pointer macro turned to R180 and unfixed:

::

    read_db build/port_scheduler/results/asap7/port_scheduler/base/3_place.odb
    set block [ord::get_db_block]
    set macro [$block findInst {u_dequeue.u_next.u_macro}]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
    write_db build/port_scheduler/damaged/3_place.odb

The check, with the floorplan database left as built:

::

    FAIL routing layers: M2 to M7
    FAIL macro orientation u_dequeue.u_next.u_macro: R180
    FAIL macro fixed u_dequeue.u_next.u_macro: PLACED
    44 passed, 3 failed

It exited with 1. On the undamaged inputs the same command gives 47 passed, 0 failed, and exit 0.
A missing input file also fails (``FAIL input present``, exit 1), which was seen when the damage
script first stopped on an error.

Not tried: a damaged scan chain, a pin moved to a wrong edge, or a cell inside a channel. Those
checks passed on the real databases and were not seen failing.


Chain ends (run ps11)
---------------------

On the reshaped port scheduler (run ps11) the check failed on a sound chain: chain 0 ends at a
register whose output also drives ``decision_bucket[6]`` and ``vtime_bucket[6]``, and the check
wanted ``scan_out[0]`` to be the only port that the chain's end reaches. It now wants
``scan_out[0]`` to be the only scan output there, and functional outputs may share the last flop:

::

  PASS chain 0 from scan_in[0] to scan_out[0]: 1433 flops, ends at ['scan_out[0]', 'decision_bucket[6]', 'vtime_bucket[6]']

On a copy of the same placed database with ``scan_out[0]`` moved onto chain 1's output net, it
fails for both chains, as it should:

::

  FAIL chain 0 from scan_in[0] to scan_out[0]: 1433 flops, ends at ['decision_bucket[6]', 'vtime_bucket[6]']
  FAIL chain 1 from scan_in[1] to scan_out[1]: 1433 flops, ends at ['scan_out[0]', 'scan_out[1]']
  45 passed, 2 failed
