Top level through placement
===========================

The top was run from synthesis through detailed placement with both partitions as abstracts,
written by ``make abstracts`` from the partitions' placed databases. The RTL was that of commit
``c5247bf`` with later edits in the work tree. ``make packet_scheduler`` reports timing at the
slow corner in functional mode, clocks ideal, the partitions by their slow views.

.. image:: packet_scheduler_placed.png

The picture (``make packet_scheduler-image``) shows the partitions in grey, the top's flops in dark
blue, its other cells in light blue and the bus stations in red.


Result
------

===========================  ================================
figure                       value
===========================  ================================
stage reached                detailed placement (``3_place``)
setup WNS, SS, ``func``      -13.8 ps
setup TNS                    -29.6 ps (3 endpoints)
hold WNS, SS, ideal clocks   +14.6 ps
hold WNS, FF, ideal clocks   -0.02 ps (scan input to a flop)
cells (no taps)              11,499, 2,459 of them scan flops
cell area                    1,735 um²
outline                      323.1 x 190.1 um (1.70:1)
===========================  ================================

The target is a WNS no worse than -56 ps, which the run meets. The worst paths, with their
causes:

- ``decision0_ready`` into the port 0 decision FIFO's output register (``decision_data``),
  -13.8 ps, and two more bits of it below zero. The ready pin arrives 450 ps into the cycle and
  feeds the FIFO's pop logic, which fans out to 34 loads through three buffers, eight levels in
  all. One ``AO21x1`` then drives 19.1 fF of wire (184 ps, 301 ps of slew), because the FIFO's
  cells spread from the west strip toward the decision station in the tag channel while the output
  register stays at the pins. The placement stage runs only ``repair_design``, so the gate is not
  yet upsized. The other ports' FIFOs have positive slack.
- ``scan_in[10]`` into port scheduler 3, +90.6 ps in ``func`` (2 ns in ``shift``). The pin stands
  at the southwest corner, and the port scheduler's scan pins on its outer edge at the northeast,
  about 470 um away. The last buffer drives 35 fF, and the partition pin sees about 300 ps of
  slew, which raises its setup to 115 ps.
- The merged reset register (see below) into the decision outputs, +72.1 ps. It drives every
  top register and every partition's ``rst_n`` from the tag channel.

By class, paths into partitions have +360 ps, paths out of partitions +889 ps, and outputs
+281 ps. No path runs from one partition to another without a station.

The same RTL gave +80.5 ps in top6 with the partitions' previous views. The FIFO path is the
worst in both, and its slack moves with the way the FIFO spreads, so a region for each port's
decision FIFO beside its pins, or timing repair after the tree, should settle it.

Global placement in its routability mode ended at a weighted congestion of 1.075 ("could not reach
target"), so some hot spots may overflow at global route, which was not run.


Runs that decided something
---------------------------

====  =============================  ======  ===  ======  ============================================
run   stage reached                  WNS     TNS  hold    change after it
====  =============================  ======  ===  ======  ============================================
top1  detailed placement, failed     n/a     n/a  n/a     one station box per link, none overlapping
top2  first placement, failed        n/a     n/a  n/a     stations fixed on free sites, no regions
top3  detailed placement, failed     n/a     n/a  n/a     stations released before legalization
top4  placement report               +13.3   0    +15.4   none (port schedulers 103.2 x 84.2)
top5  macro placement, failed        n/a     n/a  n/a     channels derived again for 105.4 x 86.4
top6  placement report               +80.5   0    +14.5   none
top7  placement report, clean build  -13.8   -30  +14.6   none (new partition views)
====  =============================  ======  ===  ======  ============================================

Times are in ps, at SS in ``func`` with ideal clocks. The runs are rows top1 to top7 of the
runs table.

Run top1 gave each station its own placement region, and the regions of one link overlapped. The
legalizer stopped with ``[ERROR DPL-0017] cannot place instance
g_port\[0\].u_free_station.bus_out$_SDFF_PN0_``. The stations of one link now share one region,
clear of the others.

In top2 the first global placement, which the scan stitch runs, kept its overflow at 0.997 with
17 small regions and stopped with ``[ERROR GPL-0305] RePlAce diverged during gradient descent
calculation``. The stations are now placed by script on free sites of their box and fixed, so no
region is left for the placer.

In top3 repair had upsized four fixed station flops in place (``SDFHx1`` to ``SDFHx2``), and the
legalizer found them overlapping their neighbours (``[ERROR DPL-0033] detailed placement checks
failed``). The stations are now released just before legalization. In top7, 42 of the 419
station flops ended up outside their boxes, by 1.33 um at most.

Top4 was the first complete run, with the port schedulers at 103.2 x 84.2. Its worst path was
``decision0_ready`` into the decision FIFO, 597.7 ps inside the top. Before top5 the port
schedulers grew to 105.4 x 86.4, and ``[ERROR MPL-0034] Cannot place u_port_scheduler_2 at
(104.848, 103.152) (210.256, 189.552), outside of the core`` followed. The channels were derived
again (Floorplan note, Outline) with the die unchanged. Top6 also had the event input's rewritten
skid buffer, and the FIFO path came down to 530.7 ps. Top7 rebuilt the top from a clean build
folder with views of the partitions' latest placements, and the FIFO path went back up to 612.3 ps
(see Result).

The supply check after the grid was seen to fail on a bad input. With the partitions' connection
left out of the grid, it stopped with ``[ERROR PSM-0069] Check connectivity failed on VDD`` after
``Unconnected instance u_tag_engine/VDD`` and the same for each port scheduler.


Not checked, and open points
----------------------------

- Clocks are ideal. The abstracts come from placed partitions without clock trees, so their views
  hold no insertion delay, and the top has no tree yet. Hold at FF is -0.02 ps before any repair.
  All figures rest on the abstracts and on typical-only macro views (estimates).
- Read on the placed database, the ``shift`` SDC leaves 1,048 endpoints unconstrained in OpenSTA,
  behind clock gates that ``scan_enable`` holds open, since such an ICG passes no edge there.
  Sign-off times them.
- Synthesis merged the credit station of port 1 into the credit counter's input register, and the
  six reset copies into one register that drives every partition's ``rst_n``. Both still work,
  but the plan wants them apart, which needs a keep attribute in the RTL.
- ``signoff run --early`` was not run for the top. It should name
  ``build/packet_scheduler/results/asap7/packet_scheduler/base/3_place.odb`` with
  ``constraints/packet_scheduler.func.sdc`` and ``constraints/packet_scheduler.shift.sdc``.
- Global route, the drop with the partitions' power, the H-tree and the clock tree were not run.
  The drop estimate from the top's own cells alone is 1.42% on VDD and 0.79% on VSS (Floorplan
  note, Power grid).
