Port scheduler
==============

The port scheduler keeps the calendar of one port. It files each insert from the tag engine lane
in its bucket, walks the bitmap tree for the next nonempty buckets, and sends one decision for each
credit while it holds a free decision entry. The unit is split into five modules:

==========================  ==================================================================
module                      contents
==========================  ==================================================================
``port_scheduler``          port registers, credit and free-entry counters, output registers
``port_scheduler_insert``   the two insert stages and the tail macros
``port_scheduler_tree``     the bitmap tree (root, middle and leaf flops) and its clear pipeline
``port_scheduler_search``   the successor search (root, middle and leaf stages)
``port_scheduler_dequeue``  current bucket, lookahead queue, head and next-pointer macros,
                            successor bits, and the commit of each insert
==========================  ==================================================================

Buckets are 12 bits wide throughout. Bits [10:0] address one of the 2,048 buckets and bit 11
counts laps. Two buckets are ordered by their difference modulo 4,096, which is valid because every
live bucket lies in [C, C + 2048).


Pipeline
--------

Insert
~~~~~~

- Port register. ``insert_valid``, ``insert_flow`` and ``insert_bucket`` are registered.
- Stage 1. The effective bucket is the insert's bucket, or C when the bucket is behind C. C is
  taken as it will stand after the decision of this cycle (C, the queue front or the bucket that
  stage 2 sends directly), so an insert never lands behind a bucket that the dequeue has just
  left. The tail macros are read at the effective bucket, and the leaf word of the insert's own
  bucket is read from the flops.
- Stage 2. The insert is committed against the state after this cycle's dequeue (see Commit
  below). The tail of the bucket is written in every case, and the leaf, middle and root bits of
  the bucket are set in the same cycle.

Search
~~~~~~

The walk runs from a frontier towards C + 2048 and never beyond, one item a cycle per stage. Two
entry queues sit between the stages, so that each stage moves on its own registered room.

- Root stage. Finds the next nonempty middle word at or after ``root_position`` among at most nine
  candidates (the ninth is the frontier's own word one lap later). It hands on an item with a
  first and a last bucket. The middle word that holds C + 2048 is handed on only up to that
  bucket, and the rest follows as a second item once C has moved.
- Middle stage. Finds the next nonempty leaf word of its item and hands on a leaf item.
- Leaf stage. Holds a copy of its leaf word, updated with every set and clear, and finds the next
  nonempty bucket of its item. The head pointer of the bucket is read in the same cycle.
- Found register. The bucket joins the lookahead queue in the next cycle with its head known.

Each stage sees the set of the current stage-2 insert in the same cycle. The leaf stage hands on a
bucket only when the queue has room for it (four entries, counting the found register).

The stages hold their items in bucket order, from the leaf item through the two leaf items waiting
for the leaf stage and the two middle items to the root frontier. An insert that opens an empty
bucket ahead of the leaf frontier, outside every item and behind the root frontier, lies in space
that the walk has passed as empty. When the leaf item holds one candidate bucket at most and the
next item (the first leaf item waiting, else the first middle item) starts beyond the insert or
there is none, the walk hands on one bucket at most before the insert's, and the insert joins the
queue in sorted order as a late insert does. Its entry waits for that bucket only. Otherwise it
rewinds the walk. The root frontier moves back to the insert's bucket, and every item that starts
beyond that bucket is dropped. The dropped items follow every kept one, none of their buckets has
been handed on, and the walk finds them again after the insert's bucket, so no bucket is handed
on twice or out of order. A leaf item loaded in the cycle of a rewind never starts beyond the
insert, so the leaf stage keeps handing on buckets. Only valid bits and the root frontier change.
A queued or rewound insert costs no decision unless its bucket is among the first six nonempty
buckets after C, and then at most one.

Dequeue
~~~~~~~

- A decision is armed while credits and free entries are above zero. It sends the head of C when C
  is open, otherwise the insert of stage 2 when that opens the first bucket, otherwise the queue
  front, which then becomes C.
- The next pointer of whichever flow will be sent in the next cycle is read in this cycle, so a
  run of one-entry buckets or a long bucket both give one decision a cycle.
- When the sent flow has a successor, its next pointer becomes the head of C. Otherwise C closes
  and its leaf bit is cleared in the next cycle. The middle bit follows two cycles after the leaf
  bit and the root bit one cycle after the middle bit, each only when its word has become empty.

A credit registered at the port in cycle t is counted in t + 1 and the decision is registered at
the output at the end of t + 1, two cycles from input register to output register.


Commit
------

The dequeue acts first in a cycle, and stage 2 sees its result. For a bucket other than C the
leaf bit, read in stage 1 and corrected for the set and clear of that cycle, tells whether the
bucket is occupied. For C, ``current_open`` tells.

=============================================  =====================================================
case                                           action
=============================================  =====================================================
occupied, not emptied in this cycle            link: old tail's next pointer and successor bit,
                                               tail
occupied, emptied by this cycle's decision     the bucket is reopened as the current bucket with the
                                               inserted flow as its head
C, closed, and a decision is armed             the flow is sent directly and C stays
C, closed, no decision                         C reopens with the flow as its head
empty, behind the leaf frontier, first in the  the flow is sent directly and its bucket becomes C
queue, C closed and a decision armed
empty, behind the leaf frontier                the bucket is opened and takes its sorted place in
                                               the queue with its head known
empty, ahead of the leaf frontier in a word    the bucket is opened in the tree, and it takes
that the walk has passed                       its sorted place in the queue or the walk is
                                               rewound to it (see Search)
empty, ahead of the walk                       the bucket is opened in the tree only
=============================================  =====================================================

When the queue overflows (four entries kept, counting the found bucket and a queued insert), the
entry that sorts fifth leaves it. Its bucket stays in the tree, and in the next cycle the walk
restarts at that bucket, or at the leaf frontier if that is lower by then. Until the restart no
entry beyond the displaced bucket can be sent, because the four kept entries sort before it.


Hazards
-------

==============================================  ====================================================
case                                            handling
==============================================  ====================================================
insert and decision on one bucket in one cycle  the decision goes first; an insert whose old tail is
                                                sent reopens the bucket with itself as the head
bucket closed in the cycle before the insert    C has not moved, so the insert reopens C or is sent
                                                directly
C moved while the insert was in stage 1         stage 1 already used C's next value, so the insert
                                                is filed in the new C
two inserts into one bucket back to back        the tail written by stage 2 is forwarded to the
                                                insert in stage 1
next pointer written while it is read           the link is registered and forwarded to the
                                                decision of the next cycle, which is also the
                                                pending successor bit
head read of a found bucket while it is         the written flow is forwarded
written
successor bits                                  set and clear land a cycle late; a sent flow is
                                                never sent again within a cycle
leaf clear one cycle late                       the bucket is C; the walk never reaches C + 2048
walk finds C or a queued bucket after a         dropped at the found register
restart
middle or root bit still set after its word     the empty word is handed on and found empty
emptied
queue front beyond the leaf frontier after a    held until the walk has passed it; the walk may then
restart                                         hand on into a full queue, and the overflow restart
                                                lets it pass
rewind and restart in one cycle                 the restart wins; it starts at or before the
                                                insert's bucket, so the walk still finds it
rewind while the leaf stage loads an item       cannot occur: the insert then joins the queue, and
beyond the insert                               an assertion checks it
insert's tree bits against the rewound walk     set in the cycle of the rewind, so the root stage
                                                finds the bucket from the next cycle
found bucket sorts before the queue front       the queue holds for a cycle, since its next pointer
                                                is unread
calendar empty                                  the walk parks at C; a late bucket is queued rather
                                                than sent in that cycle, so C does not pass the walk
==============================================  ====================================================

The RTL asserts that the queue stays sorted and ahead of C, that no walk bucket joins the queue
twice, that no flow is linked in the cycle it is sent, that the walk stays within a lap of C, that
the stages' items stay in bucket order, that a rewind keeps the item that the leaf stage loads, and
that the credit and free-entry counts stay in range.


Registers and memories
----------------------

=======================  ===================  =========  =============================================
register                 bits                 reset      contents
=======================  ===================  =========  =============================================
leaf bits                128 x 16             0          one bit per bucket, clocked through eight
                                                         gates, one per middle word
middle bits              8 x 16               0          one bit per nonempty leaf word
root bits                8                    0          one bit per nonempty middle word
successor bits           256                  0          flow has a next entry, one clock gate
C                        12                   0          current bucket, with ``current_open``
head                     8                               head flow of C
queue                    4 x (1 + 12 + 8)     invalid    sorted buckets after C with their heads
search items             121                  invalid    root position, two middle items, two leaf
                                                         items, leaf item and its word copy
found register           1 + 12               invalid    bucket found in the cycle before
insert stage 2           1 + 12 + 8 + 30      invalid    bucket, flow, forwarded tail, leaf word
forwarding               54                   invalid    link and successor clear of the last cycle,
                                                         head forward, pending restart
clear pipeline           53                   invalid    cleared bucket, its word, middle and root
                                                         clears
credit count             5                    0          at most 16
free entries             4                    8          free decision FIFO entries
=======================  ===================  =========  =============================================

=====================  =========================  ======================  =============================
memory                 address                    read                    write
=====================  =========================  ======================  =============================
heads, 2 x 128x64      bucket b: macro b[10],     bucket found by the     insert into an empty or
                       word b[9:3], byte b[2:0]   leaf stage              emptied bucket
tails, 2 x 128x64      as heads                   insert, stage 1         insert, stage 2
next, 64x64            flow f: word f[7:2],       flow sent next cycle    insert into an occupied
                       lane f[1:0], next flow in                          bucket, old tail's lane
                       bits [7:0] of the lane
=====================  =========================  ======================  =============================

Each macro sees at most one read and one write a cycle. A read and a write of one word in one
cycle return the old word, and the forwarding above covers every case in which the old word would
be used.

``status_empty`` is registered from the root bits and the insert stages. It is low from the cycle
after an insert reaches the port register, and it rises up to five cycles after the last decision
leaves, when the root bits have followed the emptied leaf.
