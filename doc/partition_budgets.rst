Partition budgets
=================

Every port of a partition is registered inside the partition, and every bus between a partition
and another partition or the edge logic passes one bus station on the top (Top level, Bus
stations). A boundary is therefore crossed in two cycles: the sending partition's port register
to the station, and the station to the receiving partition's port register. Each cycle is split
between the partition and the top, and the partition's SDC gives the top's share as input or
output delay. This note gives those budgets, the clock latency that the partitions were built
to, and the slack that flat timing measured against them.

Figures come from the final databases of release 1.1's closure runs ps11 (``port_scheduler``),
te14 (``tag_engine``) and top22b (``packet_scheduler``), and the budgets from ``constraints/`` as
committed. The release run of release 1.1 (runs ps12, te15 and top23) rebuilt the same databases
byte for byte. Release 1.0's figures (runs ps9, te12 and top18) are given where they are compared.


Split of the period
-------------------

The period is 1,119.9 ps. In ``func`` the partition keeps 420 ps of a boundary cycle and the top
gets 700 ps, on both legs and in both directions. The delays count from the mean clock arrival at
the registers (``at_mean_arrival``), so the clock difference between a partition's port register
and the station is carried inside the top's share.

=====================================  ===========  ===================================================
item                                   ps           note
=====================================  ===========  ===================================================
period                                 1,119.9
input or output delay                  700          the top's share of each leg
left in the partition                  419.9        1,119.9 - 700
less setup uncertainty                 385          for clock to output and the wire to the pin
                                                    (output), or from the pin to the flop (input)
top, partition output to station       620          700 less the station's setup (30) and 50 ps of
                                                    clock difference (25 tap spread, 25 inside the
                                                    partition)
same, after 5% OCV                     590
top, station to partition input        550          700 less the station's clock to output (100) and
                                                    the same 50 ps
same, after 5% OCV                     524
=====================================  ===========  ===================================================

A register's clock to output is about 100 ps at SS, so a port path inside a partition has about
285 ps for its wire, which any register of the partition meets. The port registers still
stand near their pins, for hold. On the top, a repeated M5 to M7 wire costs about 0.75 ps/um
at SS, so a leg of 524 ps reaches about 700 um. The longest bus leg in the floorplan is about
185 um (port scheduler 3's decisions to their station in the tag channel), so one station per bus
is enough everywhere (Design plan, Partition port budgets).

Every minimum delay is 0 ps. Each side must meet hold on its own with the other side taken as
instantaneous, so the hold margin of a boundary is the sum of both sides' own margins.

In ``shift`` the period is 10 ns and every port has 2,000 ps of input or output delay, minimum
0 ps, so each side keeps 8 ns.

The flow SDC (``NAME.flow.sdc``) is the ``func`` SDC with ``scan_enable`` left free and given an
input delay of 0 ps, so that repair times the shift paths at the functional period and leaves the
scan enable tree alone. It also drives the inputs with a 30 ps transition (5 ps for hold) in
place of the station's ``BUFx4f``, because the top's timing views are written from it and
``write_timing_model`` would add the driving cell into every arc. The sign-off SDCs drive every
input with ``BUFx4f_ASAP7_75t_R`` and load every output with 4 fF.


Port scheduler
--------------

Each of ``u_port_scheduler_0`` to ``_3`` has the budgets below
(``constraints/port_scheduler.func.sdc`` and ``port_scheduler.shift.sdc``). Delays are maximum and
minimum in ps. Flat slack is the worst setup slack at SS and hold slack at FF over the group's
paths across the boundary, over the four instances, from the flat sessions of run top22b
(Project checks, Flat timing).

=================  ====================================  =====  ====  ============  ==========  ==========  =====================
group              ports                                 dir    bits  partner       ``func``    ``shift``   hold / setup (top22b)
=================  ====================================  =====  ====  ============  ==========  ==========  =====================
insert             ``insert_valid``, ``insert_flow``,    in     21    insert        700 / 0     2,000 / 0   60.5 / 625.5
                   ``insert_bucket``                                  station
credits            ``credit_valid``                      in     1     credit        700 / 0     2,000 / 0   18.3 / 656.2
                                                                      station
credit ready       ``credit_ready``                      out    1     credit ready  700 / 0     2,000 / 0   18.3 / 656.2
                                                                      station
decisions          ``decision_valid``,                   out    21    decision      700 / 0     2,000 / 0   32.2 / 457.4
                   ``decision_flow``,                                 station
                   ``decision_bucket``
free entries       ``decision_free``                     in     1     free station  700 / 0     2,000 / 0   32.2 / 457.4
virtual time       ``vtime_valid``, ``vtime_bucket``     out    13    virtual-time  700 / 0     2,000 / 0   56.2 / 613.0
                                                                      station
status             ``status_empty``                      out    1     decision      700 / 0     2,000 / 0   92.7 / 535.8
                                                                      station
reset              ``rst_n``                             in     1     top's reset   700 / 0     2,000 / 0   200.8 / 237.0
                                                                      copy
scan               ``scan_enable``, ``scan_in``          in     3     top pins      700 / 0     2,000 / 0   22.6 / 117.8
scan out           ``scan_out``                          out    2     top pins      700 / 0     2,000 / 0   22.6 / 117.8
=================  ====================================  =====  ====  ============  ==========  ==========  =====================


Tag engine
----------

``u_tag_engine`` has the budgets below (``constraints/tag_engine.func.sdc`` and
``tag_engine.shift.sdc``). Each group holds the bits of all four lanes.

=================  ====================================  =====  ====  ============  ==========  ==========  =====================
group              ports                                 dir    bits  partner       ``func``    ``shift``   hold / setup (top22b)
=================  ====================================  =====  ====  ============  ==========  ==========  =====================
flow events        ``event_valid``, ``event_flow``,      in     92    lane station  700 / 0     2,000 / 0   35.6 / 595.4
                   ``event_length``
event ready        ``event_ready``, ``event_idle``       out    8     lane status   700 / 0     2,000 / 0   35.6 / 595.4
                                                                      station
configuration      ``config_valid``, ``config_flow``,    in     168   lane station  700 / 0     2,000 / 0   43.4 / 577.5
                   ``config_weight``, ``config_shift``,
                   ``config_horizon``, ``config_apply``
virtual time       ``vtime_valid``, ``vtime_bucket``     in     52    virtual-time  700 / 0     2,000 / 0   45.2 / 590.3
                                                                      stations
insert             ``insert_valid``, ``insert_flow``,    out    84    insert        700 / 0     2,000 / 0   25.4 / 754.3
                   ``insert_bucket``                                  stations
reset              ``rst_n``                             in     1     top's reset   700 / 0     2,000 / 0   66.8 / 589.5
                                                                      copy
scan               ``scan_enable``, ``scan_in``          in     5     top pins      700 / 0     2,000 / 0   12.5 / 317.1
scan out           ``scan_out``                          out    4     top pins      700 / 0     2,000 / 0   12.5 / 317.1
=================  ====================================  =====  ====  ============  ==========  ==========  =====================


Slack on the boundaries
-----------------------

Flat timing reports the worst hold path at FF and the worst setup path at SS of every partition
instance and port group (run top22b, ``runs/packet_scheduler_flat_timing.txt``), and the columns
above give the worst over the instances in ``func``. Every budget holds: the least hold slack on
a boundary is +12.5 ps (a tag engine scan output into the top's first segment flop) and the
least setup slack +117.8 ps (a port scheduler's scan port). On the functional buses the least
hold slack is +18.3 ps (a port scheduler's credit-ready output into its station) and the least
setup slack +457.4 ps (the decisions). In ``shift`` every group has more than 7 ns of setup slack
and the same hold slack as in ``func``. In release 1.0 (run top18) the least figures were +15.9
and +98.1 ps, and on the functional buses +30.3 and +433.0 ps.


Clock latency
-------------

Each partition's own tree is built to one common latency, so that the top's H-tree can balance
the taps and the skew across the subsystem stays within 100 ps. The tag engine's tree, which
starts at an edge pin, is the longer one (216 ps mean arrival at SS in its tree session), and the
port scheduler is brought up to it with ``CLOCK_TARGET_PS = 216`` and two ``BUFx4f`` at its root
(Partition flow, Clock tree). That session reads the flow SDC, whose clock pin has no driving
cell.

The final figures are counted from the partition's clock pin, midway between early and late
arrival. The stage reports count the registers alone, from the inputs of the first buffers. The
abstracts' ``.clock`` files, which the top's tree and tap report read, also count the register
files' clock pins.

==================  ===================  ============================  ============================
partition           source               SS: mean (least to most) ps   FF: mean (least to most) ps
==================  ===================  ============================  ============================
``port_scheduler``  final report, ps11   206.5 (197.9 to 215.3)        120.9 (113.2 to 132.9)
``port_scheduler``  abstract, ps11       208.8 (186.8 to 217.6)        123.2 (114.9 to 135.2)
``tag_engine``      final report, te14   200.0 (188.6 to 229.6)        118.6 (110.9 to 136.7)
``tag_engine``      abstract, te14       197.8 (129.7 to 227.5)        119.9 (86.2 to 140.1)
==================  ===================  ============================  ============================

By the abstracts, the insertion delay of a partition from its clock pin to its latest register
is 217.6 ps at SS and 135.2 ps at FF in the port scheduler, and 227.5 and 140.1 ps in the tag
engine. In the final reports the two partitions' means lie 6.5 ps apart at SS and 2.3 ps at FF.
The tag engine's least figure in its abstract is a register file's clock pin, which its macro
buffers take from three nets up the tree.

The top's H-tree brings the clock to the five taps at 171.4 to 183.1 ps at SS and 114.3 to
127.2 ps at FF (tap-arrival report, run top22b). Flat timing across both levels gives an
insertion of 468.1 ps at SS (late arrival, with the derate) and 304.4 ps at FF, against the limit
of 595 ps, and a skew of 81.3 and 63.8 ps (run top22b, Clock note); the tap-arrival report, which
times every flop in place, gives the same.
