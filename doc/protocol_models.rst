.. =============================================================================
.. protocol_models.rst    Murphi models of credits, dispatch and register replay
.. =============================================================================

=====================
Hub Protocol Models
=====================

Three Murphi models check the protocols that decide which MEPs leave the hub
and which register writes take effect. The credit model follows the messages
between the dispatcher of one Ethernet port and its host (tarakihi-evb Pixel
Readout Hub: Specification, Sections 6, 7 and 9). The dispatcher model follows
the dispatcher pipeline cycle by cycle while grants arrive from the MAC
crossing. The replay model follows a retrying control host against the
register replay rule (same specification, Section 11.2). The models are kept
in ``formal/murphi`` and are checked with rumur by ``make -f mk/murphi.mk
model``.

Where the specification leaves a choice open, the models make the smallest
sensible one. Each such choice is listed in Section 5 so that it can be
carried into the specification.


1 Method
========

1.1 Runs
--------

Every model holds a constant ``VARIANT``. Variant 0 is the design and must
pass. The other variants change one rule, either to the specification as
written where a model found a problem, or to a planted bug, and each names
the result it must give on an ``expect`` line at the top of the model. The
make target generates a single-threaded verifier for every variant with
rumur, compiles it with ``cc -O2 -mcx16``, runs it for at most 300 s and
fails when a variant does not give exactly its expected result, when a run
does not finish, or when rumur or cc is missing.

Three kinds of property are used. An invariant or assertion must hold in
every reachable state. A cover must be reached at least once, which guards
the receive rules against cases that never occur. A rumur liveness property
must be reachable from every reachable state. Deadlock detection is left at
the rumur default, which reports a state in which every enabled rule leaves
the state unchanged.

Each model has a rule "disturbances stop" that sets a flag after which no
restart and no link loss can happen, while the network can still lose,
repeat and reorder messages. The liveness properties require the flag, so
they state that once disturbances stop, the protocol can always reach the
good state again. This is the checked form of "the network is eventually
fair".

1.2 Scaling
-----------

Sequence numbers and epochs are scaled down to a few bits and compared in
serial-number order exactly as the hub compares its 32-bit and 16-bit
values. A scaled sequence number wraps after a few MEPs, so the models bound
the lifetime of a message in the network. A message is dropped once the hub
has sent a set number of MEPs, or the host has issued a set number of
requests, after it. The full-width numbers of the hub make this bound hold
without being stated.

The credit and dispatcher models hold every sequence number relative to the
next one the hub will use and every epoch relative to the newest one of the
host. The design only compares differences, so one stored state of the
credit model stands for 16 rotations of the sequence number and 4 of the
epoch, and no comparison is lost.

Ghost variables, which the design does not have, record what the properties
need, for example the last sequence number the host consumed or the stamp
of the last register write applied.


2 Credit Model
==============

2.1 Contents
------------

The model holds one port of the hub and its host. The hub side has the
closed MEPs waiting in the bank, the next sequence number, the accepted grant
and host epoch, a flag for a host that has been skipped for starvation, and
the PHY link. The host side has its epoch and a window of receive buffers
that starts after the last sequence number it consumed or gave up. Each
direction of the network is an unordered bag that can lose and repeat any
message and deliver any one next. A message sent into a full bag is lost.

The rules are: the packer closes a MEP for the host (only while the link is
up, the host is not skipped and the bank has room), the MAC sends a MEP
against usable credit, the starvation time passes without usable credit,
the MAC sends a header-only MEP to a skipped host, the hub receives a grant,
the host receives a MEP or header-only MEP, consumes a MEP, gives up a
missing MEP, or restarts, and the link goes down or comes up. While the link
is down nothing is sent or received and the closed MEPs stay in the bank.

The sizes are given in the table below. They let MEPs, header-only MEPs and
grants overtake one another and the sequence number wrap.

.. table:: Credit model sizes

   =======================  =====  ==================================
   Parameter                Model  Hub
   =======================  =====  ==================================
   sequence number          16     2^32
   host epoch               4      2^16
   host buffers             2      set by the host, under 64
   grant lead limit         2      64
   closed MEPs in the bank  1      bank of 32 KB
   MEPs in flight           3      no limit
   grants in flight         2      no limit
   message lifetime (MEPs)  2      no limit stated
   =======================  =====  ==================================

A restarted host can trail the next sequence number of the hub by a message
lifetime and the MEPs of its old credit. With a sequence number of 8 this
reached half the sequence space and the model reported a grant of a correct
host refused, which the full width never does, so the model uses 16. A host
restarts again only after the hub has taken a grant of its current epoch,
and messages two epochs old are dropped at a restart, because a 4-value
epoch tells only one restart apart.

2.2 Host
--------

The specification defines the hub only, so the model gives the host the
smallest behaviour under which the hub can be checked. It is listed as
decision 4 in Section 5.

2.3 Receive Rules
-----------------

Every message is handled by one of the cases in the tables below. A case
marked as an error is an assertion, because it cannot happen while the hub
and the host follow the protocol.

.. table:: Hub receiving a grant

   ========================================================  ===============================
   Case                                                      Action
   ========================================================  ===============================
   no grant held since reset                                 accepted
   newer epoch                                               accepted without serial test
   same epoch, newer grant                                   accepted
   same epoch, equal or older grant                          ignored
   older epoch                                               ignored and counted
   grant to be accepted, more than the lead limit ahead      error (ignored and counted in
   of next                                                   the hub)
   ========================================================  ===============================

.. table:: Host receiving a MEP

   ========================================================  ===============================
   Case                                                      Action
   ========================================================  ===============================
   epoch newer than its own                                  error
   own epoch before its first header-only MEP                error
   older epoch                                               dropped
   own epoch, inside the window                              buffered (a repeat is dropped)
   own epoch, at or before the last consumed or given up     dropped as a late copy
   own epoch, beyond the window                              error
   header-only MEP                                           see decision 4
   ========================================================  ===============================

2.4 Properties
--------------

The properties of the credit model are given below.

.. table:: Credit model properties

   ===========================================  =========  ====================================
   Name                                         Kind       Meaning
   ===========================================  =========  ====================================
   MEP beyond the host grant                    assertion  a host never receives a MEP of its
                                                           epoch that it has no buffer for
   MEPs consumed out of order                   assertion  the host consumes MEPs in strictly
                                                           increasing sequence order
   credit never exceeds the host buffers        invariant  the accepted grant is never more
                                                           than the host buffers past the last
                                                           MEP the host consumed or gave up
   hub epoch never moves back                   invariant  once the hub has a grant of the
                                                           current host epoch it keeps it
   grant of a correct host refused              assertion  the lead limit never refuses a grant
                                                           of a correct host
   host window inside the scaled sequence       invariant  the scaling is large enough for
   space                                                   every comparison
   held MEPs are eventually sent                liveness   every closed MEP can still be sent
   credit eventually returns                    liveness   usable credit can always come back
   ===========================================  =========  ====================================

A MEP sequence number is unique per host epoch by construction, because the
hub's next sequence number only moves forward and is not reset by a new
epoch. Reordering on the wire is allowed, so the order property is checked
at consumption. The host consumes MEPs in sequence order, each at most once,
and a MEP that arrives after a later one was consumed or after it was given
up is never consumed. Covers check that repeated and older grants, grants of
an older epoch, repeated, late and old-epoch MEPs, and header-only MEPs that
move the window all occur.

2.5 Results
-----------

The results below are from the run recorded in Protocol Model Run,
Section 1.

.. table:: Credit model results

   =======  ===============================================  ==========  =========  ======
   Variant  Rule changed                                     Result      States     Time
   =======  ===============================================  ==========  =========  ======
   0        design                                           pass        828,840    43 s
   1        hub resets to epoch 0 without credit             liveness    828,952    41 s
                                                             fails
   2        planted: grant read as a count of MEPs           assertion   1,326      0 s
                                                             fails
   3        older grant of the same epoch accepted           pass        1,209,472  59 s
   4        grant of an older epoch accepted                 invariant   332        1 s
                                                             fails
   =======  ===============================================  ==========  =========  ======

2.6 Findings
------------

A hub whose credit registers reset to epoch 0 and no credit never accepts a
host whose stored epoch lies 32,768 to 65,535 ahead of 0, because its grants
are older in 16-bit serial order. The host is starved, told its sequence by
header-only MEPs, and ignored for good (variant 1, ``credit eventually
returns``). Decision 1 removes this.

The serial-number test on grants of the same epoch is not needed for any
checked property (variant 3 passes). An older grant accepted only lowers the
credit until the next grant of the host, which the host sends after each MEP
and on each header-only MEP. The test stays, because each such step back
costs up to one starvation time. The epoch test is needed, because an older
epoch accepted after a restart moves the hub back to the old epoch, and the
restarted host drops every MEP stamped with it (variant 4).

Lost MEPs, lost and repeated grants, and a PHY link loss leak no credit,
because both liveness properties hold with every fault enabled until the
disturbances stop. The recovery from a lost grant is the header-only MEP of
a skipped host together with the grant that the host sends on it.

2.7 Left Out
------------

The second host is left out. A model with two hosts did not finish within
the time limit, and the hosts share no credit state: they have their own
banks, sequence numbers, grants and MACs. Host choice between hosts is in
the dispatcher model. The model also leaves out the round-robin order (any
eligible host may get the next MEP), more than one closed MEP in the bank, a
hub reset while hosts keep running, the contents and size of MEPs and the
records continued between them, address learning from grants, throttle,
store errors, and more than one restart before the hub takes a grant of the
new epoch.


3 Dispatcher Model
==================

3.1 Contents
------------

The model follows two hosts sharing one dispatcher pipeline, one rule firing
per ``clk_core`` cycle. The pipeline has the stages below. The specification
states no stall or bypass, so the design variant uses the smallest one that
passes (decision 5).

.. table:: Dispatcher stages

   =====  ============================================================
   Stage  Work
   =====  ============================================================
   1      reads the credit word of every host (grant, next sequence,
          epoch), chooses a host with a closed MEP and usable credit,
          and takes its sequence number and epoch
   2      builds the MEP header
   3      writes the next sequence number back and offers the MEP to
          the MAC
   =====  ============================================================

In every cycle the inputs are chosen freely: which host stage 1 prefers when
both are eligible, whether a grant arrives from the MAC crossing and for which
host, whether it is of the current or of a new epoch, its value, and whether
a MEP closes for a host. A grant arrives as a whole word and is filtered and
written in the cycle it arrives, so a grant and a send of the same host can
meet in any cycle. A grant value lies from two below to one above the next
sequence number to be offered, which is the most a host with two buffers
can grant. A new epoch arrives only while no MEP of the
previous one is in the pipeline, because a host restart takes far longer
than three cycles. A ghost reference runs the credit protocol without a
pipeline and holds the newest grant and the final grant of the previous
epoch.

3.2 Properties
--------------

The properties of the dispatcher model are given below.

.. table:: Dispatcher model properties

   ===========================================  =========  ====================================
   Name                                         Kind       Meaning
   ===========================================  =========  ====================================
   MEP sequence numbers follow on               assertion  every MEP offered to a MAC has the
                                                           next sequence number of its host
   MEP within the grant of its epoch            assertion  never sends beyond the grant of the
                                                           epoch in its header
   grant register holds the newest grant        invariant  never loses a grant
   grant of a correct host refused              assertion  the lead limit never refuses a grant
                                                           of a correct host
   closed MEPs are eventually offered           liveness   no host waits for good
   ===========================================  =========  ====================================

3.3 Results
-----------

The results below are from the run recorded in Protocol Model Run,
Section 1.

.. table:: Dispatcher model results

   =======  ===============================================  ==========  ======  ====
   Variant  Rule changed                                     Result      States  Time
   =======  ===============================================  ==========  ======  ====
   0        design: stage 1 skips a host with a MEP in       pass        855     1 s
            stage 2 or 3
   1        no interlock                                     assertion   2,651   1 s
                                                             fails
   2        stage 3 writes back the whole credit word        invariant   831     0 s
                                                             fails
   3        header takes the epoch in stage 3                assertion   662     0 s
                                                             fails
   4        stage 1 adds the MEPs of the host in stages 2    pass        1,258   2 s
            and 3
   =======  ===============================================  ==========  ======  ====

3.4 Findings
------------

Without an interlock, two MEPs for one host closed in consecutive cycles are
both chosen on the same stored next sequence number, because the first one
writes it back only in stage 3. Both go out with the same sequence number and
the second is beyond the grant (variant 1). Skipping a host that has a MEP in
stage 2 or 3 fixes it, and so does adding those MEPs to the sequence number
read in stage 1 (variant 4). The interlock is the smaller change. It limits a
host to one MEP every three cycles, while a MEP of 1,472 bytes, the smaller
size, takes about 12 us (nearly 1,000 cycles) on the wire.

If stage 3 writes back the whole credit word read in stage 1, a grant that
arrives between the read and the write is overwritten and lost (variant 2).
The grant path and the send path must therefore write disjoint fields.

If the header takes the host epoch in stage 3 instead of stage 1, a MEP
credited under the old epoch goes out under the new epoch of a restarted
host, beyond that host's grant (variant 3).

The lead-limit test of an arriving grant may use the stored next sequence
number. It trails stage 1 by the MEPs in flight, but a host can only grant
on MEPs that it has been sent, so a correct grant is never refused.

3.5 Left Out
------------

The model leaves out the clock-domain crossing itself, header-only MEPs in
the pipeline, back-pressure from the MAC, host choice at MEP open, bank
room, and continued records that keep a host. It checks two hosts. A single
run with three hosts passed (6,399 states, 30 s, see Protocol Model Run,
Section 4), and a run with four hosts did not finish its liveness check
within 300 s.


4 Replay Model
==============

4.1 Contents
------------

The model holds one control host, the register target of port 0, and a
network that can lose, repeat and reorder requests and responses (two of
each in flight). The host waits for each response before the next request.
It opens, then issues reads and writes one at a time with the next sequence
number, retries its open request at any time, and takes a response as its
own when sequence number and operation match. The hub keeps the sequence
number, the session number of the last open, and the response of the last
request it executed. An
executed read or write may return status 1 (target domain in reset), in
which case it was not applied and the host repeats the operation as a new
request.

The host can restart at any time before disturbances stop. It then waits
until no request or response of its previous session is in flight (quiet
time) and opens with any sequence number, because it has lost its place.

.. table:: Replay model sizes

   ====================  =====  ======
   Parameter             Model  Hub
   ====================  =====  ======
   sequence number       4      2^16
   session number        4      2^32
   requests in flight    2      no limit
   responses in flight   2      no limit
   message lifetime      2      no limit stated
   ====================  =====  ======

The message lifetime is counted in requests issued by the host. A restart
is allowed only while the new session number differs from the kept one and
from every open in flight, which a 32-bit number ensures without being
stated.

4.2 Properties
--------------

The properties of the replay model are given below.

.. table:: Replay model properties

   ==============================================  =========  ====================================
   Name                                            Kind       Meaning
   ==============================================  =========  ====================================
   write applied twice                             assertion  a write is applied at most once
   write applied after its request completed       assertion  a write never applies after the
                                                              host has its response
   write of an old session applied in a new one    assertion  a write of a previous session never
                                                              follows one of the new session
   completed write applied once                    assertion  a write answered with status 0 was
                                                              applied exactly once
   failed write not applied                        assertion  a write answered with status 1 was
                                                              not applied
   response belongs to another request             assertion  every response the host takes comes
                                                              from its own request
   response of another operation                   assertion  a response with the host's sequence
                                                              number has its operation
   every request completes                         liveness   no deadlock
   ==============================================  =========  ====================================

4.3 Results
-----------

The results below are from the run recorded in Protocol Model Run,
Section 1.

.. table:: Replay model results

   =======  ===============================================  ==========  =======  ====
   Variant  Rule changed                                     Result      States   Time
   =======  ===============================================  ==========  =======  ====
   0        design: open executed for a new session number   pass        680,968  28 s
   1        every open executed, as Section 11.2 reads       assertion   6,575    0 s
                                                             fails
   2        planted: kept sequence number executed again     assertion   1,454    0 s
                                                             fails
   3        host opens at once after a restart               assertion   438      0 s
                                                             fails
   =======  ===============================================  ==========  =======  ====

4.4 Findings
------------

With every open executed, a delayed copy of the open breaks the replay rule
without any restart. The host retries its open, takes the first response,
and writes with the next sequence number. The held-back copy of the open
then arrives and sets the kept sequence number back, so the retry of the
write is the kept one plus one and is applied a second time (variant 1).
Carrying a session number in the open and executing an open only for a new
one fixes it (decisions 8 and 9).

Without the quiet time, the response to the open of the previous session
matches the sequence number and operation of the new open, and the host
takes it as its own (variant 3). Echoing the session number in the response
to an open would not be enough, because a delayed request of the previous
session can still carry the sequence number that follows the new open. The
quiet time is decision 10.

4.5 Left Out
------------

The model leaves out register addresses and data (one register, whose
writes are counted), side effects of reads, status 2 and 3, more than one
request in flight, a hub reset, the ``clk_ctrl`` crossing and ARP.


5 Decisions for the Specification
=================================

The models rest on the choices below. Each names the section it belongs to.

1. Section 7.2. After reset the hub holds no grant and no epoch for a host,
   and the host has no usable credit. The first grant received for the host
   is accepted whatever its epoch and without the serial-number test, as if
   its epoch were newer.
2. Section 7.1. The test against a grant more than 64 ahead of the next
   sequence number applies to every grant, also to one of a newer epoch and
   to the first after reset.
3. Section 7.3. The starvation time runs while the host has no usable credit,
   whether or not MEPs wait for it. Header-only MEPs are sent only while the
   PHY link is up. Before the first accepted grant their epoch field is zero.
4. Section 7, new subsection on the host. A host grants, with its current
   epoch, the sequence number of the last MEP it consumed or gave up plus its
   number of buffers. It sends that grant after every MEP it consumes or
   gives up and on every header-only MEP it receives, which recovers a lost
   grant even when the host sends no periodic refresh. It ignores the epoch field of a header-only
   MEP. Before its first grant of an epoch it takes the sequence number of a
   header-only MEP minus one as the last one given up. Afterwards, a
   header-only MEP whose sequence number is newer makes it consume the
   buffered MEPs below that number in order and give up the rest. It drops
   a MEP of an older epoch and a MEP not newer than the last one consumed or
   given up. It may give up a missing MEP once a later one is buffered. A
   restarted host increments its stored epoch, empties its buffers and
   grants nothing until it has seen a header-only MEP.
5. Section 9.2. The dispatcher takes the credit test, the sequence number
   and the epoch of a MEP in one cycle and writes the next sequence number
   back two cycles later. It does not choose a host while a MEP of that host
   is between the two.
6. Section 9.2. A grant changes only the grant and epoch of its host and a
   sent MEP changes only the next sequence number, so that a grant accepted
   in the cycle of a write-back is kept.
7. Section 6.1. The host epoch in a MEP header is that of the last grant
   accepted before the MEP is offered.
8. Section 11.2. An open request carries a session number in its data field,
   which the control host changes whenever it opens after losing its place,
   after a restart or after giving up a request. The hub keeps it with the
   kept sequence number.
9. Section 11.2. An open is executed when no open has been executed since
   reset or when its session number differs from the kept one. An open with
   the kept session number is answered with the kept response when its
   sequence number is the kept one and is otherwise dropped and counted.
10. Section 11.2. Before such an open the control host waits for the longest
    lifetime of a datagram in the network, so that no request or response of
    its previous session is still in flight.
11. Section 11.2. Until the first open after reset the hub holds no kept
    request and drops every other request, counted.
12. Section 11.2. A request answered with a nonzero status was not applied.
    The control host repeats it as a new request with the next sequence
    number, because a retry with the same one is answered with the kept
    status.
13. Section 11.2. The control host takes a response as its own only when its
    sequence number and operation match its outstanding request.


6 Directed Test Cases
=====================

6.1 Format
----------

Every counterexample is kept as a directed test case in ``tests/cases``,
named ``murphi_<model>_<case>.txt``. A case lists the messages of the
counterexample in delivery order and the outcome that the design, with the
decisions of Section 5, must give. The testbench plays the host and the
network.

A line is a verb followed by ``key=value`` fields, and ``#`` starts a
comment. The first line that is not a comment names the unit. Numbers are
decimal or hexadecimal with ``0x``. Lines are carried out in order. An
``expect`` line checks the next output of its kind and fails when it
differs. The verbs are listed below.

.. table:: Test case verbs

   ==========  ==========================================  ================================================
   Unit        Line                                        Meaning
   ==========  ==========================================  ================================================
   all         ``unit credit|dispatcher|register``         unit under test
   all         ``reset``                                   hub reset
   credit      ``close host=H``                            the packer closes one MEP for host H
   credit      ``starve host=H``                           one starvation time passes
   credit      ``grant host=H epoch=E grant=G``            credit message from host H
   credit      ``expect header host=H seq=S``              next datagram to H is a header-only MEP
   credit      ``expect mep host=H seq=S epoch=E``         next MEP with records to H
   credit      ``expect no-mep host=H``                    no MEP with records to H before the next line,
                                                           header-only MEPs allowed
   credit      ``expect count event=N host=H value=V``     hub counter of event N for host H reads V
   dispatcher  ``grant cycle=C host=H epoch=E grant=G``    crossed grant word valid in ``clk_core`` cycle C
   dispatcher  ``close cycle=C host=H``                    a MEP for host H is closed in cycle C
   dispatcher  ``expect offer host=H seq=S epoch=E``       next MEP offered to the MAC of host H
   dispatcher  ``expect no-offer host=H until=C``          no further MEP offered to H up to cycle C
   register    ``send op=O seq=S [addr=A] [data=D]``       request datagram on port 0, ``data`` of an open
                                                           is its session number
   register    ``expect reply op=O seq=S status=T``        next response datagram
   register    ``expect no-reply``                         no response to the last request
   register    ``expect writes addr=A count=N``            writes of register A applied since reset
   ==========  ==========================================  ================================================

Cycle numbers are those of the model, counted from reset, in which stage 1
reads the credit word and stage 3 writes it. A testbench for a deeper
pipeline shifts each grant so that it lands in the same stage. The register
``scratch`` is any register that has no side effect.

6.2 Cases
---------

The cases are listed below with the model run they come from.

.. table:: Directed test cases

   ================================  ==================  ====================================================
   Case                              Model and variant   Checks
   ================================  ==================  ====================================================
   murphi_credit_reset_epoch         credit 1            first grant after reset from host epoch 0x8000
   murphi_credit_grant_count         credit 2            grant is the highest sequence number, not a count
   murphi_credit_older_epoch         credit 4            delayed grant from before a restart is ignored
   murphi_dispatcher_stale_next      dispatcher 1        two MEPs closed back to back on one credit
   murphi_dispatcher_writeback       dispatcher 2        grant arriving in the write-back cycle is kept
   murphi_dispatcher_late_epoch      dispatcher 3        MEP keeps the epoch it was credited under
   murphi_replay_stale_open          replay 1            delayed open copy after a completed write
   murphi_replay_retry               replay 2            retried write answered from the kept response
   murphi_replay_restart             replay 3            open of a new session on the kept sequence number
   ================================  ==================  ====================================================
