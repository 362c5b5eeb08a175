.. =============================================================================
.. long_runs.rst    Top-level testbench, runs at load
.. =============================================================================

==================================
Top-Level Testbench, Runs at Load
==================================

1 Run
=====

The long cases of ``tests/cases/tb_*.txt`` were run with the testbench built
by ``make tb-ci`` from the configuration values of the device, three at a
time: ``Vhub_top --long --jobs 3 --timeout 20000 --zero-init`` on the clean,
full-load and dense cases.

2 Results
=========

The hub is not lossless at load yet. The results are listed below.

.. table:: Runs at load

   ==========================  ===========  =================  =================  ===========
   Case                        Simulated    Events missing     Records differing  Throttle
   ==========================  ===========  =================  =================  ===========
   reference, 80%, 10 ms       10 ms        11,130 of 160,185  24,719 of 149,055  never
   reference, full, 1 ms       1 ms         2,632 of 17,127    5,177 of 14,495    never
   dense profile, 10 ms        10 ms        0 of 8,889         8,734 of 8,889     never
   ==========================  ===========  =================  =================  ===========

3 Cause and Fix
===============

A trace of a 60 us run at full load showed the packer taking one plane word
per cycle, plane by plane, with a one-cycle gap before each new descriptor,
about 5 cycles per event against the 5 that 80% load leaves. Encoder output
waits on the packer, the plane lanes back up, the walk falls more than the
completion window behind and the link FIFOs overflow. The planned fix is a
packer that accepts the next descriptor with the last word of the previous
event and takes a word per cycle from any plane that has one, and a faster
region labeller in the fragment buffer. The dense profile's missing hits
were not traced.

4 Runs on Commit 820c05e
========================

``make tb-long TB_JOBS=4`` was run again on commit 820c05e, after the packer
rework (records up to 4,608 words, 3.23 cycles per event), the labeller
read-ahead and the published window drops. The results are listed below.

.. table:: Runs at load, commit 820c05e

   ==========================  ===========  =================  =================  ===========
   Case                        Simulated    Events missing     Records differing  Throttle
   ==========================  ===========  =================  =================  ===========
   reference, 80%, 10 ms       10 ms        0 of 160,185       0 of 160,185       never
   reference, full, 1 ms       1 ms         267 of 17,127      1,377 of 16,860    never
   dense profile, 10 ms        10 ms        0 of 8,889         8,733 of 8,889     never
   ==========================  ===========  =================  =================  ===========

The reference traffic at 80% load now passes for 10 ms, every record bit for
bit. At full load the first differing records come after about 780 us
(event 1:31071), each short of a plane's hits and flagged dropped or not at
all. In the dense profile the records carry the dropped flag of one link
and are short of that link's hits (for example event 1:6889, link 14
dropped, plane 3 with 63 of 90 hits). Both follow the plane lane's rate
(review findings A1 and A3): the lanes fall behind, the walk passes the
completion window and late fragments are dropped as window drops, which are
now published and flagged. Full-load records short of hits without a flag
were not traced in this run.
