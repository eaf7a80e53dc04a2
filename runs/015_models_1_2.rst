.. ----------------------------------------------------------------------------
..  015_models_1_2.rst : cycle and message models with both triggers
.. ----------------------------------------------------------------------------

=======================================================
Run 015: cycle and message models with both triggers
=======================================================

Release 1.2 counts the segment trigger against the backing of all six
credits (Specification, section 5.4). The line-rate cycle model and the
message model were run with both triggers, on the models of commit a18f380,
with 4 processes on the shared machine.

1  Line rate (DR18)
===================

``make line-rate`` ran in 8 to 10 s. Every check of the model passed (pages
and credits counted in every cycle, every run drained), and the credit
check was seen to fail once more with ``--sender-credits 4``. The workload
run gives 100% for every trigger and host, as do one port of either frame
size and both ports of minimum frames. Maximum frames on both ports give
the following line rate, with the read port's use in parentheses, by frames
a sequence.

=======  =======  =========  =========  =========  =========  =========  =========
Trigger  Host     1          2          4          6          8          16
=======  =======  =========  =========  =========  =========  =========  =========
1.1      bench    100 (86)   100 (84)   100 (84)   92 (77)    89 (74)    89 (74)
1.2      bench    100 (86)   100 (86)   100 (86)   100 (86)   100 (86)   100 (86)
1.1      serial   87 (72)    85 (70)    84 (69)    83 (69)    84 (69)    84 (69)
1.2      serial   87 (72)    87 (72)    87 (72)    87 (71)    86 (71)    86 (71)
=======  =======  =========  =========  =========  =========  =========  =========

The bench host takes a descriptor as soon as it is offered, reads every
cycle and returns each page once read. The serial host reads every page of
a descriptor before it takes the next, so it cannot read while the walk of
the next descriptor runs (3 cycles a page, 8 pages ahead), and it reads at
most 8 cycles in 11. That limit, not the trigger, sets its line rate. The
review's estimate of about 80% appears only if that host also returns the
pages after the whole descriptor is read (``--return-whole``): 77 to 79%
with the 1.2 trigger and 60 to 79% with the 1.1 trigger. The 1.1 figures of
run 009 (92%, 89%, 89%) come out unchanged.

2  Message model (DR19)
=======================

At the model's size a chain that can be cut holds exactly 2 pages, so with
the pool of 5 pages the 1.2 trigger is always on, and with 7 it is on
whenever a cut is possible. The model gained a cover point for a state in
which a cut is possible and no segment is wanted. ``make model`` ran the
message model with the 1.2 trigger at 8 pages, the smallest pool that
reaches it, and the pipeline model, in 3 min 47 s together.

==================  =====  =========  =========  =====  ==================================
Model               Pages  States     Rules      Time   Result
==================  =====  =========  =========  =====  ==================================
Message, 1.2        8      2,169,610  8,250,872  102 s  pass
Pipeline            3      494,834    3,448,183  103 s  pass
Message, 1.2        5      679,725    \-         8 s    fail: new cover point not reached
Message, 1.2        7      1,874,201  \-         24 s   fail: new cover point not reached
Message, 1.2        9      2,110,161  \-         98 s   pass
Message, 1.2        10     1,509,257  \-         21 s   fail: no cut made
Message, 1.1        5      678,289    \-         33 s   pass
Message, 1.1        8      2,113,299  \-         111 s  pass
==================  =====  =========  =========  =====  ==================================

The runs other than the first two used copies of the model with the
constants changed, which are not kept. Nothing had to be cut down.

3  Not checked
==============

The serial host of the cycle model is not checked against a bench run. The
message model tests the 1.2 trigger only at its edge, with one chain of 2
pages held back; longer chains need longer sequences and were not run. Two
credits per port were not tried with 8 pages.
