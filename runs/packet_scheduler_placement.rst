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
setup WNS, SS, ``func``      +80.5 ps
setup TNS                    0
hold WNS, SS, ideal clocks   +14.5 ps
hold WNS, FF, ideal clocks   -0.02 ps (scan input to a flop)
cells (no taps)              11,510, 2,459 of them scan flops
cell area                    1,736 um²
outline                      323.1 x 190.1 um (1.70:1)
===========================  ================================

The worst paths, with their causes:

- ``decision0_ready`` into the port 0 decision FIFO's output register (``decision_data``),
  +80.5 ps. The ready pin arrives 450 ps into the cycle and feeds the FIFO's pop logic through a
  32-load enable buffer, six levels in all. One ``AOI21x1`` drives 13.9 fF of wire (220 ps,
  252 ps of slew), because the FIFO's cells spread from the west strip toward the decision
  station in the tag channel. The placement stage runs only ``repair_design``, so the gate is not
  yet upsized. The other ports' FIFOs follow at +81 to +120 ps.
- ``scan_in[10]`` and ``[11]`` into port scheduler 3, +96.6 and +118.6 ps in ``func`` (2 ns in
  ``shift``). The pins stand at the southwest corner, and the port scheduler's scan pins on its
  outer edge at the northeast, about 470 um away. The last buffer drives 35 fF, and the partition
  pin sees 302 ps of slew, which raises its setup to 115 ps.
- ``core_rst_n`` into the credit input registers at the east edge, +120 ps, for the same reason
  (the reset pin is at the southwest corner).

By class, the top's own register-to-register paths have +221 ps, paths into partitions +391 ps
(the merged reset register, see below), paths out of partitions +855 ps, and outputs +280 ps. No
path runs from one partition to another without a station.

Global placement in its routability mode ended at a weighted congestion of 1.076 ("could not reach
target"), so some hot spots may overflow at global route, which was not run.


Runs that decided something
---------------------------

===  =============================  ======  ===  ======  ============================================
run  stage reached                  WNS     TNS  hold    change after it
===  =============================  ======  ===  ======  ============================================
1    detailed placement, failed     n/a     n/a  n/a     one station box per link, none overlapping
2    first placement, failed        n/a     n/a  n/a     stations fixed on free sites, no regions
3    detailed placement, failed     n/a     n/a  n/a     stations released before legalization
4    placement report               +13.3   0    +15.4   none (port schedulers 103.2 x 84.2)
5    macro placement, failed        n/a     n/a  n/a     channels derived again for 105.4 x 86.4
6    placement report               +80.5   0    +14.5   none
===  =============================  ======  ===  ======  ============================================

Times are in ps, at SS in ``func`` with ideal clocks.

Run 1 gave each station its own placement region, and the regions of one link overlapped. The
legalizer stopped with ``[ERROR DPL-0017] cannot place instance
g_port\[0\].u_free_station.bus_out$_SDFF_PN0_``. The stations of one link now share one region,
clear of the others.

In run 2 the first global placement, which the scan stitch runs, kept its overflow at 0.997 with
17 small regions and stopped with ``[ERROR GPL-0305] RePlAce diverged during gradient descent
calculation``. The stations are now placed by script on free sites of their box and fixed, so no
region is left for the placer.

In run 3 repair had upsized four fixed station flops in place (``SDFHx1`` to ``SDFHx2``), and the
legalizer found them overlapping their neighbours (``[ERROR DPL-0033] detailed placement checks
failed``). The stations are now released just before legalization. In run 6, 41 of the 419
station flops ended up outside their boxes, by 1.33 um at most.

Run 4 was the first complete run, with the port schedulers at 103.2 x 84.2. Its worst path was
``decision0_ready`` into the decision FIFO, 597.7 ps inside the top. Before run 5 the port
schedulers grew to 105.4 x 86.4, and ``[ERROR MPL-0034] Cannot place u_port_scheduler_2 at
(104.848, 103.152) (210.256, 189.552), outside of the core`` followed. The channels were derived
again (Floorplan note, Outline) with the die unchanged. Run 6 also had the event input's rewritten
skid buffer, and the FIFO path came down to 530.7 ps.

The supply check after the grid was seen to fail on a bad input: with the partitions' connection
left out of the grid, it stopped with ``[ERROR PSM-0069] Check connectivity failed on VDD`` after
``Unconnected instance u_tag_engine/VDD`` and the same for each port scheduler.


Not checked, and open points
----------------------------

- Clocks are ideal. The abstracts come from placed partitions without clock trees, so their views
  hold no insertion delay, and the top has no tree yet. Hold at FF is -0.02 ps before any repair.
  All figures rest on the abstracts and on typical-only macro views (estimates).
- In ``shift``, OpenSTA leaves 1,048 endpoints behind clock gates unconstrained, since an ICG held
  open by ``scan_enable`` passes no edge in OpenSTA. Sign-off times them.
- Synthesis merged the credit station of port 1 into the credit counter's input register, and the
  six reset copies into one register that drives every partition's ``rst_n``. Both still work,
  but the plan wants them apart, which needs a keep attribute in the RTL.
- ``signoff run --early`` was not run for the top. It should name
  ``build/packet_scheduler/results/asap7/packet_scheduler/base/3_place.odb`` with
  ``constraints/packet_scheduler.func.sdc`` and ``constraints/packet_scheduler.shift.sdc``.
- Global route, the drop with the partitions' power, the H-tree and the clock tree were not run.
  The drop estimate from the top's own cells alone is 1.42% on VDD (Floorplan note, Power grid).
