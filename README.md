# tarakihi-evb pixel readout hub

Production image of the telescope's pixel readout hub on an LFE5U-85F-8BG381.
Sixteen 320 Mb/s 8b/10b front-end links are decoded, built into events by
event ID, re-encoded with their merged cluster lists and sent as multi-event
packets (MEPs) over four gigabit Ethernet ports against credits from four
hosts.

The design is described in `doc/specification.rst` (formats, event building,
clocks, resets, crossings, unit interfaces), `doc/interface.rst` (ports and
contention rules), `doc/registers.rst` (register map), `doc/pinout.rst`
(frozen pin and bank plan), `doc/protocol_models.rst` (Murphi models),
`doc/verification.rst` (planted-bug checks) and `doc/design_review.rst`
(review findings and their coverage).

## Building and testing

The test command, which `.ci/run` calls on a clean clone, is:

    make test

It checks the pin plan, runs the reference model's self-checks, lints the
RTL, checks that every document parses, looks for registers without reset
whose load an asynchronous reset decides, runs the unit testbenches, the
Icarus power-up test of hub_top from its pins and the top-level testbench,
plants the bugs of `tests/mutations.tsv` and requires each to be caught,
synthesizes the whole design for the LFE5U-85F and packs it with nextpnr,
and checks the packed utilization against the device. A check that fails in
a way listed in `tests/known_misses.tsv` (by scenario and check) or
`tests/unit/known_misses.tsv` is reported as a listed miss with its reason,
and any other failure fails the run. The Makefile runs up to four jobs at
once, so the checks run beside the synthesis. Other targets:

| Target | What it does |
|---|---|
| `make check-pins` | pin plan against the Trellis database and the frozen tables, every bad case must fail |
| `make model-test` | reference model self-checks |
| `make model-budgets` | budget figures of the reference model (about 2 minutes) |
| `make model` | Murphi models of the credit, dispatcher and replay protocols (about 4.5 minutes, outside CI) |
| `make unit` | unit testbenches |
| `make powerup` | Icarus power-up of hub_top from its pins to an answered register open, and checks of the clock models |
| `make reset-check` | registers without reset loaded under an asynchronously asserted reset |
| `make doc-check` | every document parses without a docutils warning |
| `make tb`, `make tb-long`, `make tb-coverage` | top-level testbench: CI scenarios, 1 ms and 10 ms runs, line coverage |
| `make mutants` | planted-bug checks |
| `make synth`, `make pack` | yosys synthesis of hub_top and the fit check |
| `make pnr`, `make pnr-seeds` | full place and route on the committed seed, or on four seeds side by side with the release rule (outside CI); each fails on a missed clock, a hold violation, a missing clock or a nextpnr error |

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13, g++ 12, python3 with docutils, Debian's rumur for
`make model` and Debian's librsvg2-bin for the placement picture of
`make pnr`. The build folder can be a link to a cache folder; synthesis is
redone when the content of its inputs changes.

## Status

Each figure names the run that made it. The pin, unit, testbench, power-up,
reset-check, planted-bug and pack figures below were measured on commit
d1b9822, where `.ci/run` passed on a clean clone in 10 minutes 50 seconds,
beside six place-and-route runs, with the listed misses below. Later commits
change only documents and run records. The out-of-context and model figures come
from the run records under `runs/`, made on the unit versions those records
describe. The whole-design placements are in `runs/pnr/full_place_route.rst`.

### Met

| Item | Figure | Run |
|---|---|---|
| Pin plan | 106 of 205 balls, 16 of 16 checks pass, 16 bad cases fail | `make check-pins` |
| Output to input byte ratio | 0.871 at 80% load, 0.820 at full load (budget 1.05) | `make model-budgets`, seed 1, `runs/model/budgets.rst` |
| Store peak, 1 ms full load from 80% | 36.2 KB (high mark 96 KB), throttle never raised | same |
| Decoder rate, RTL | 4.000 bits per cycle on worst-case patterns | `make unit`, link_decoder |
| Protocol models | credit, dispatcher and replay models pass, each planted bug fails | `make model`, `runs/murphi/protocol_models_run.rst` |
| Decoder out of context | 120.09 MHz on seed 1 (target 107), 1,017 LUTs | `runs/buffer/unflagged_hits.rst` |
| Fragment buffer out of context | 126.79 MHz on seed 1 (107), 365 LUTs, two DP16KD, 140 fragments | `runs/tb/full_load_rate.rst`, Section 5 |
| Plane lane out of context | 108.33 and 110.68 MHz on seeds 1 and 2 (107), 2,246 LUTs | `runs/tb/full_load_rate.rst`, Section 5 |
| Aligner out of context | 112.16 MHz on seed 1 (107), 3,214 LUTs | `runs/timing/timing_loss_faults.rst` |
| Packer out of context | 111.25 to 113.08 MHz on seeds 1 to 3 (107), 3,784 LUTs, 14 DP16KD | `runs/tb/full_load_rate.rst`, Section 5 |
| Encoder out of context | 119 to 130 MHz on seeds 1 to 3 | `runs/encoder/area.rst` |
| Control unit and core register slave | 106.10 to 111.72 MHz clk_ctrl (83), 109.21 and 112.30 MHz clk_core (107) | `runs/control/small_faults.rst` |
| Timing loss to local clock | about 650 ns worst case (1 us allowed) | `runs/timing/timing.rst` |
| Unit testbenches | 11 testbenches, 14,471,595 checks pass, 23 checks in 2 listed misses | `make unit` |
| Reference traffic at 80% load | 10 ms, all 160,185 records bit for bit | `make tb-long` on commit d4b39b0, `runs/tb/full_load_rate.rst` |
| Full load for 1 ms | all 17,123 records bit for bit (`tb_full_load`, mu 0.1393, seed 24), and seeds 25 to 27 at load 1.00 | same |
| One-hit events at 35 million a second | 300 us, all 10,500 records bit for bit, slowest 113.8 us after its crossing (bound 141 us) | `tb_one_hit_rate`, same |
| Top-level testbench | 35 of 35 CI scenarios pass (205 checks), none listed as a miss, and clean passes from random initial values | `make tb-ci`, `runs/tb/ci_scenarios.rst` |
| Power-up from the pins | register open answered 51.6 us after power-up in Icarus, 2,175 clock model checks pass | `make powerup`, `runs/timing/simulation_models.rst` |
| Registers loaded under a reset | 18,680 register bits of the crossings, MAC, packer credit and dispatch units and hub_core judged, none failed | `make reset-check`, `runs/common/reset_loads.rst` |
| Documents | 42 of 42 parse without a warning | `make doc-check` |
| Planted bugs | 6 of 6 caught | `make mutants`, `doc/verification.rst` |
| Fit on the device | 75,240 of 83,640 LUT slots (90.0%), 51,219 flip-flops, 175 of 208 DP16KD | `make pack` |
| CI time | 10 minutes 50 seconds on a clean clone, beside six place-and-route runs (7 minutes 41 seconds on commit ac6504e on an idle machine) | `.ci/run` |

### Open

The design does not yet meet every clock on the full device. The current
RTL (run 11, commit 8d77cde, equal in RTL to this commit) has been placed on
four seeds, but no seed finished routing before this README was written, and
neither did the runs of commits be71482 (run 10) and 37a3f0e (run 9), so
none of the mends since a7bf67f is in a routed layout (see the known
issues). The last routed placement, run 7 (commit a7bf67f, seed 2),
met clk_core at 81.22 MHz and clk_eth at 142.57 MHz but reached 119 to 122
MHz on clk_link against 160, with no hold violation reported, and seed 1 of
the same run also missed clk_eth at 123.11 MHz. The design is 66,683 LUTs
(LUT4 plus two per CCU2C) against the 52,800 of the requirements and uses
175 block RAMs against 144. The largest event takes about 760 us to reach its host, line
coverage is 87% against the 90% a release needs, full load lasting more than
about 1.5 ms and the dense profile lose or cut events, and six of the eight
interface timing budgets do not close from what is known. All are in the
known issues below with their figures.

## Known issues

- **The current RTL has no routed placement.** Run 11 (commit 8d77cde,
  whose RTL equals that of every later commit) packs into 90.0% of the LUT
  slots and was placed on seeds 1 to 4 in about 21 minutes, with clk_link
  estimated at 84.53 to 111.38 MHz, clk_core at 45.20 to 61.57 MHz and
  clk_eth at 75.27 to 91.08 MHz after placement
  (`runs/pnr/full_place_route.rst`, Section 12). After about 175 minutes of
  routing, when this README was written, its seeds still had 43,291 (seed 4)
  to 204,103 (seed 2) arcs left, seed 4 with 41,673 an hour before. router2
  with its alternate weights on seeds 2 and 4 still had 24,872 and 16,791
  overused wires after 44 and 67 iterations, and fell by only a few hundred
  in the last twenty. The analytic placer stops in legalisation
  on a register-slave flip-flop, and no synthesis setting tried lowered the
  fill. Runs 9 (37a3f0e) and 10 (be71482) did not finish routing either.
  Neither the clocks nor hold of the current RTL are known, and the release
  rule is not met. The cause is the fill: run 7 at 88% routed two seeds of
  four, and none of runs 8 to 11, at 89.5 to 90.1%, finished. Lowering the
  LUT count toward the budget is the fix, and it is not made yet.
- **The whole design misses clk_link on the device.** Run 7 (commit
  a7bf67f, seed 2, static placer) met every clock but clk_link: clk_core
  81.22 MHz (80 required), clk_eth 142.57 MHz (125), clk_link 122.09 MHz
  (160), with no hold violation reported (`runs/pnr/full_place_route.rst`,
  Section 7). Seed 1 also met clk_core (80.79 MHz) but missed clk_eth
  (123.11 MHz) and clk_link (118.09 MHz); seed 3 had not finished routing in
  congested regions when the record was written, and seed 4 was stopped
  after about 75 minutes of routing, so the release rule (the committed seed
  and one other) is not met. The clk_link path is the link reset crossing the die from one
  flip-flop into the receivers; each plane now takes its own copy of that
  reset (Section 8); run 8 of that commit on seed 2 had not finished
  routing when the record was written (Section 9). Run 6 (commit 3150583) had missed clk_core (72.95 MHz) on the
  link FIFO's unregistered block RAM output, which now goes through a
  flip-flop head stage. At 89.5% LUT fill, routing a seed took 25 to over 75
  minutes, and at 90.1% (run 10) no seed finished within about 140 minutes.
- **Units below their out-of-context margin.** The Ethernet port reaches
  156.54 to 165.40 MHz on clk_eth against 167 (`runs/common/reset_loads.rst`,
  Section 4; 154.56 to 176.96 before the reset mend), and the plane receiver
  with the link FIFO head stage 192.79 and 197.71 MHz on clk_link against
  213 (`runs/pnr/full_place_route.rst`, Section 6).
- **The whole design is over its LUT and block RAM budgets.** Synthesis of
  commit d4b39b0 gives 55,323 LUT4 and 5,680 CCU2C (66,683 LUTs counting two
  per carry cell) against the 52,800 of the requirements, and 175 DP16KD
  against 144, eight of them the packer's plane record queues; it packs into
  75,240 of the device's 83,640 LUT slots (90.0%). Every unit above its
  share grew with the mends: the packer to 3,784 LUTs (share 2,500) with its
  plane record queues, the plane lane to 2,246 (aligner share), the aligner
  to 3,214 after the late-realignment flags (+723).
- **The largest event is slow.** The plane lane labels a plane of 4,096
  isolated hits at about 2.75 cycles per hit (`runs/lane/largest_event.rst`),
  and the record's first part leaves only once it is staged whole, so the
  4,481-word record reaches its host 761.8 us after its crossing on commit
  d4b39b0 (838.8 us on e7d4480, `runs/tb/full_load_rate.rst`, Section 3). Each fragment buffer holds one 1,024-hit
  fragment for about 300 us meanwhile, so with the default window of 4,096
  crossings the events behind it close incomplete and flagged
  (`runs/buffer/unflagged_hits.rst`); the store cases of the testbench set a
  window of 60,000 crossings. The stress profiles spaced to 80% load need 1.0
  to 1.13 hits per cycle per plane (review finding A1).
- **A stopped host is recognized only through the starvation time**, 100 ms
  at its reset value, so a long record waits that long for a host that stopped
  granting before its rest is discarded. Until then a host holding a full MEP
  queue (about 124 MEPs) also holds a long record's later parts, and with them the
  packer, for every host. Once the host is skipped, the parts not yet queued
  are given up and their bank words returned (`tb_store_stopped_queue`). The
  queue depth is not given in the specification, and the words returned are
  not read back by the test. A host that becomes unusable between its MEP
  opening and the record's first word gets a MEP holding only the record
  header, with flag 4 set.
- **A host that resumes after a given-up long record is not tested.** The
  reference model's MEP parser refuses a MEP that does not continue a record
  left unfinished, although the specification (Section 6.2) lets the host
  drop such a record, so `tb_store_stopped_queue` and `tb_store_discard` keep
  host 2 stopped and do not check the flag 4 of its last queued part.
- **Throttle with one usable bank** is raised whenever that bank holds data,
  because its whole-MEP room (at most 3,988 words) is below the 4,096-word
  reserve; it falls when the bank drains. The reserve case of the throttle
  tests (`tb_store_reserve`) did not fail before the whole-MEP rule, so that
  fault was not reproduced in the testbench. A MEP closed early by age uses up
  a whole MEP of room.
- **Header-only MEPs go only to enabled hosts**, so a disabled host that
  restarts cannot find its place until it is enabled.
- **A clk_ctrl reset returns every register to its reset value**, the port
  IPv4 addresses included, so the control host writes its configuration again
  after one, and a MEP opened before that closes by the 1,000 us default age.
  `phy_reset_n` now follows only the power-up reset and PHY_CONTROL, so a
  loss of PLL_L lock also resets the PHYs.
- **Six of the eight interface timing budgets do not close from what is
  known** (interface document, Section 4): RGMII receive and transmit, the
  timing input, the front-end clock and commands, the flash and the link
  taps, each for want of a board or device figure. MDIO and I2C close on the
  assumed figures.
- **Rules the hub needs from its users but does not enforce**:
  `LATENCY_MAX + WINDOW` at most 65,536, event-ID resets at least
  `LATENCY_MAX` crossings apart, and an event-ID reset at least every 2^32
  crossings (107 s); the hub cannot set its reset count, so a front end
  restarted alone needs the hub to be configured again. A fragment that
  reaches its decoder 65,536 crossings after its crossing is extended one
  wrap too late.
- **Counters and records with open questions.** A window drop for an event
  still open, whose record must flag the link as dropped, is not exercised
  (`tb_late_window` sends its window drops 9,000 crossings behind, long after
  their events closed). `BAD_TYPE` never counts, because port 0 drops such
  requests first. A record of an event closed incomplete before any of its
  fragments was claimed has no plane and no dropped fragment, which the
  reference model's parser refuses. A link that realigns late is flagged
  missing also in events where it had no hits.
- **The aligner testbench has 22 failed checks** (a fragment cut by a timing
  loss that finishes after its event was closed is released as late, while
  the testbench expects it inside the event) and the timing input testbench
  one; both are listed misses.
- **The reset-load check judges** the crossings, the MAC, the packer's
  credit and dispatch units and hub_core; 6,310 register bits of 20 other
  modules loaded under a reset are only counted (commit d1b9822). It cannot see two instances
  that sample one reset in different flip-flops.
- **The clk_core switch relies on three unproven device behaviours** (no LUT
  glitch on an unused input, skew under 0.8 ns between the gate register and
  the output LUT, a PLL that has lost its reference stops or slows), because
  nextpnr-ecp5 cannot route the DCSC primitive. The PLL simulation models
  follow the lock rule of the testbench, not a data sheet.
- **A minimum fragment takes 26 decoder cycles**, against 27.5 cycles
  between such fragments at full link load.
- **Training after configuration takes about 14 ms**, because one trainer
  per plane scans its four links one after another; the Icarus power-up test
  does not reach training. A scan that the link reset interrupts starts again
  from its first tap. The trainer joins the error-free taps at the top and
  bottom of its 128-tap range into one window, while a bit cell spans about
  125 taps at the assumed 25 ps step, so a window split by the wrap has its
  centre about 1.5 taps off. The eye-centre check (`tb_eye_centre`) applies
  the trainer's own rule and cannot see that offset.
- **Line coverage is 87.00%** (4,683 of 5,332 lines) over the CI scenarios
  on commit b503f7a (`make tb-coverage`), under the 90% a release needs.
- **Full load is carried for 1 ms but not much longer, and the dense profile
  cuts records.** On commit 8d77cde the full-load case run for 3 ms lost its
  first events at about 1,480 us, and 110% load at about 560 us. Each plane
  lane passes about 800 plane events per 100 us, and its output waits for
  the cluster list of the event in hand in about 3,300 cycles per 100 us,
  with later events already queued behind it in about 3,000 of them. Port
  starts ahead of the current fragment, eight work items per lane, a
  64-event descriptor queue and a walk two cycles shorter were measured and
  did not help
  (`runs/tb/full_load_rate.rst`, Section 4). On d4b39b0, 10 ms of the dense
  profile at 80% load gave 5,744 of 8,889 records short of one link's hits,
  flagged dropped (8,733 on e7d4480). When the lanes fall behind, the
  decoders stall behind full fragment buffers and the link FIFOs overflow.
  A loss between fragments is now flagged in the events around it
  (`runs/tb/full_load_flags.rst`): of 1,476 short records at full load, 4
  carry no flag (505 before), because a K30.7 marker inside a fragment cannot
  be told from a code error, and 2,030 records flag a link that lost nothing
  in them. An event whose only fragments were lost has no record.
- **Test limits of the rate cases.** The delay bound of `tb_one_hit_rate`
  (141 us) is derived from a full 8,000-byte MEP, its frame time and the port
  backlog, and is loose by design, so a hub taking about 33 instead of 35
  million events a second would probably still pass. Its half means are
  reported, not checked, and the `load` key is ignored for its profile. Under
  `--long` the store watch's register reads go out on port 0 ahead of MEPs,
  which added about 6 us to its worst delay. Before their first records the
  simple hosts accept epoch 0 on a header-only MEP, so a wrong epoch 0 there
  is not caught. The `plane_path` testbench checks the last-beat marks on
  every beat, but the lane starts a port only after it released the previous
  fragment, so the buffer's paths for a start that waits behind a fragment
  and for a flush that shares a slot with the next odd fragment are never
  exercised. `make tb-build` does not relink the testbench when only the
  model library changes, because the library is an order-only prerequisite.
- **Smaller weaknesses**: the MAC leaves at least 28 byte times between
  frames, about 1% of the port at 1,472-byte MEPs; the ECP5 input delay step
  (25 ps) and the PLL phase convention are assumed; the CI scenarios start
  from the device's zero configuration values, and only the clean scenario
  also runs from random initial values; the power-up test exercises port 0
  only.
