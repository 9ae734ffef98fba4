# Killyleagh-TSE

Killyleagh-TSE is a temporal-shift video recognition engine in ASAP7 at 1.1 GHz. It runs the INT8 convolution layers
of a temporal-shift network on live video, fed and drained over 128-bit AXI4-Stream interfaces at 800 MHz. Four
copies of one hardened tile (`tse_tile`), each with four 256x64 SRAMs and an array of 8 x 4 multiply-accumulates,
sit around a spine at the top (`tse_top`) that holds the packet decoder, the layer sequencer, two 256x128 weight
banks, the requantizer, two 256x64 output banks, memory BIST and an IEEE 1149.1 test access port.

![routed top](runs/tse_top_route.png)

The routed top of run 65 (revision 1, 1.1 GHz), 241.49 x 246.78 um: the four tiles, the spine with the
low weight macro at its west end, the high weight macro and the output queue at its east end, and the test ports'
channel at the south; the spare cell islands are outlined in white.

The tree holds revision 1 of the top (the `notify` bit of `RUN` and the status beat's `revision` field). At both
grades the top is laid out in full from the tree's RTL on release 1.4's tile, floorplan and flow (runs 65 and 66,
laid out again from an empty build folder in runs 69 and 70), and run 71 gave SIGNOFF PASS at all four configurations
on the tree as it stands, `tse_tile` and `tse_tile_1200` (28 checks each), `tse_top`
and `tse_top_1200` (29 each), with the project checks of both grades passing. The tile is unchanged: run 58 rebuilt
both grades' tiles byte for byte. signoff/pending is empty.

## Targets

Each target for both grades. The 1.1 GHz figures come from runs 65 and 67 (the top and the sign-off of both levels)
on the tile of runs 41 and 58, the 1.2 GHz grade's from runs 66 and 67 on the grade tile of runs 45 and 58. Timing
rests on the SRAMs' typical-only Liberty, and at the top also on the tile's timing model, so every timing and power
figure is an estimate. Run 71 signed off the tree with the current bench and gave every recorded figure of run 67
again.

| target | specification | 1.1 GHz | 1.2 GHz grade |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup uncertainty | WNS >= 0 at 0.909 ns (1.1 GHz) and at 0.833 ns (1.2 GHz) | tile +35.5 ps; top +56.1 ps (sign-off), +35.5 ps flat, where the tiles' paths bind | tile +20.2 ps; top +17.3 ps (sign-off and flat) |
| hold at FF, 8 ps uncertainty, both modes | WNS >= 0 | tile +6.0 ps; top +8.4 ps (sign-off, `shift`), +9.4 ps flat, tile inputs +41.8 ps (flat) | tile +3.7 ps; top +9.0 ps (sign-off and flat), tile inputs +35.6 ps (flat) |
| tile clock pins at the top | within 10 ps of their target at SS and FF | -5.3 to +0.5 ps (SS), +4.3 to +5.5 ps (FF) | -0.8 to +3.1 ps (SS), -3.0 to -0.3 ps (FF) |
| stream ports at 800 MHz | input 550 ps, output 500 ps | constrained; the top's slack check passes them | the same |
| test ports | 40% of their period | constrained; slack passes at both levels, shift mode included | the same |
| crossings, resets, asynchronous inputs | `set_max_delay` below the shortest period | 0.9 ns, every one met | 0.8 ns, every one met |
| tile utilization (cells over core less macros) | 56% routed | 55.8%, spares included | 56.8%, spares included |
| outline | tile 9,220 um2, top 59,600 um2 | 9,217 and 59,594 um2 | the same outlines |
| channel between tiles | at most 10 um | 6.024 um | 6.024 um |
| static IR drop at workload power | tile 0.6%, top 1.8% (3% at 1.25 x peak) | tile 0.39% VDD, 0.43% VSS; top 1.00% VDD, 1.19% VSS | tile 0.45% VDD, 0.46% VSS; top 1.13% VDD, 1.30% VSS |
| slew | at most 0.32 ns | met at both levels at every corner | met at both levels at every corner |
| SLVT share | at most 25% a level | tile 20.1%, top 21.6% | tile 21.7%, top 21.6% |
| signal layers | M1 to M6 tile, M1 to M7 top | set in the flow; both routed levels checked | the same |
| throughput, 3x3 layer of 64 by 64 channels | at most 302 cycles a pixel at 8 rows | 288 cycles a pixel, 3.82 Mpixel/s | 288 cycles a pixel, 4.17 Mpixel/s |
| cells | tile about 27,000; all levels about 122,000 | logic cells (sign-off): tile 22,678, top 30,824, all levels 121,536; placed: tile 25,404, top's own 35,717, spares included | logic cells (sign-off): tile 22,678, top 30,826, all levels 121,538; placed: tile 26,065, top's own 35,801, spares included |
| bench coverage | 90% of lines and branches | top 99.5% / 99.5%, tile 100% / 100% | top 99.5% / 99.5%, tile 100% / 100% |
| mutants | 85% of all, 70% of control | tile 96.7% / 95.0%, top 93.3% / 100% | tile 96.7% / 95.0%, top 93.3% / 100% |
| workload power | none | tile 40.2 mW; the top with its tiles 207.0 mW | tile 43.9 mW; the top with its tiles 226.1 mW |
| sign-off | SIGNOFF PASS | `tse_tile`, `tse_top` (runs 67 and 71) | `tse_tile_1200`, `tse_top_1200` (runs 67 and 71) |

Release 1.2 set its own targets after release 1.1, measured on run 25:

| figure | 1.1, run 21 | target | 1.2, run 25 |
|---|---|---|---|
| tile hold buffers | 2,344 | at most 1,000 | 666 (met) |
| tile placed cells, spares included | 26,546 | at most 26,546 | 25,404 (met) |
| tile utilization, spares included | 56.4% | 56% within the project check's band | 55.8% (met) |
| all levels' placed cells, spares included | 141,191 | lower | 137,238 (met) |
| spares, each level | none | the plan's set, counted by the spare check | tile 540 in 10 islands, top 882 in 21; the check passes (met) |
| workload power, top with its tiles (sign-off) | 208.16 mW | at most 208.16 mW | 207.03 mW (met) |
| odd output SRAM tap lead, SS and FF | 32.6 ps, 1.3 ps | as the plan gives (65 ps, 28 ps) | 64.2 ps, 29.2 ps (met) |
| hold ECO trial route | 288 violations (run 20) | 0 violations, slack met | 24 buffers: 55, 2, 2, 0 violations; setup +19.5 ps, hold +7.9 ps (met) |
| setup at SS, both levels (sign-off, and flat at the top) | tile +33.7 ps, top +16.7 ps | at least 0, and the top at least +9.1 ps | tile +35.5 ps, top +19.5 ps, flat +19.5 ps (met) |
| hold at FF, both modes (sign-off and flat), tile inputs included | tile +13.3 ps, top +5.5 ps | at least 0 | tile +6.0 ps, top +8.5 ps; flat +8.5 ps (`func`), +9.6 ps (`shift`), tile inputs +41.4 ps (met) |
| tile clock pins against target | SS -6.4 to -2.7 ps, FF +5.6 to +6.9 ps | within 10 ps at both | SS -3.8 to -2.1 ps, FF +4.3 to +5.7 ps (met) |
| IR, slew, capacitance, DRC, LVS, outline, SLVT, throughput | pass | pass, no figure past its limit | pass (met) |

Release 1.3 set its own targets, measured on run 31 against release 1.2:

| figure | 1.2, run 25 | 1.3, run 31 |
|---|---|---|
| tile and top of revision 0 | SIGNOFF PASS | SIGNOFF PASS; every layout, timing and power figure equal to run 25's (the run record's table); mutant scores unchanged, since no surviving mutant has a test (below) |
| revision 1 top | none | SIGNOFF PASS on signoff/tse_top_rev1.toml, 30 checks; frozen 19 of 19 with base layers, ports, pins, pin order, outline, placement and clock tree kept |
| cells added, removed, moved (and resized) at the top | none | 0, 0, 0 (0) |
| spares used, by type and island | none | 48: 8 SDFHx1, 13 INVx2, 9 NAND2x1, 8 NOR2x1, 7 AOI22x1, 2 OAI22x1, 1 XOR2x2; islands 8: 1, 9: 5, 10: 26, 11: 16; the other 834 of 882 counted by the spare check against the plan's table |
| nets routed again, layers changed | none | 98: 48 new, 48 whose pins changed, 2 held neighbours released; M1 to M6 and V1 to V5; wire 336,210 um against 335,493 |
| setup at SS, revision 1 (sign-off and flat) | top +19.5 ps | +19.7 ps, both; worst path through a used spare +74.9 ps (``queue_count_p[0]`` through ``spare_10_inverter_4`` to notify flag 1) |
| hold at FF, revision 1, both modes (sign-off and flat, tile inputs included) | top +8.5 ps | +8.5 ps (`func`), +9.6 ps (`shift`), sign-off and flat; tile inputs +40.9 ps and more; through a used spare +30.1 ps |
| equiv against the patched RTL's netlist; rtl against the patched RTL | none | pass, pass (8 of 22,034 compare points on random cycles, as at revision 0) |
| bench on revision 1's RTL and netlist, coverage, mutants | none | bench 17 of 17, gatesim 24 of 24, coverage 99.5% lines and branches, mutants 93.3% / 95.0% |
| scan shift, four-state, BIST on revision 1's netlist | none | pass: chain 4 2,360 + 8 flip-flops, the others as revision 0; no control output unknown; 61 BIST runs, 60 planted faults each flagged alone |
| workload power, top with its tiles, revision 1 | 207.03 mW | 207.05 mW (+0.01%) |
| IR, slew, capacitance, DRC, LVS, antennas, outline, SLVT, throughput | pass | pass at both revisions (antenna not applicable: the kit has no antenna rules) |
| surviving mutants | top 11, 30, 108; tile 7, 103 | each with its reason (design review rows M1 to M5): no behaviour that the interface defines tells them apart |

Release 1.4 set its own targets, measured on run 41 against release 1.3:

| figure | 1.3, run 31 | 1.4, run 41 |
|---|---|---|
| tse_tile, tse_top, tse_top_rev1 | SIGNOFF PASS | SIGNOFF PASS (28, 29, 30 checks); every sign-off figure equal to run 31's at all three, the bench's simulation time apart, and every database byte for byte run 31's (met) |
| revision 1 frozen | 19 of 19, layers M1 to M6 and V1 to V5 | 25 of 25 with M1 to M9 and V1 to V8 listed (met) |
| hold ECO trial, unbuffered endpoints | `s_axis_tdata[127]` +14.9 to +7.9 ps | only the 48 nets whose pins changed routed; `s_axis_tdata[127]` +14.88 to +14.78 ps, none down by more than 0.45 ps, but 20 up by 0.5 to 1.2 ps from coupling to the new wires (run 40; 19 up to 0.89 ps in trial run 43): not met |
| TRST release rounds | two outside the interface's rule | all inside it, the bench checking it (met) |
| mutants tile 7 and tile 103 | survive | taken by the tile monitor outside the sign-off (`make tile-monitor-cases`); the sign-off's mutants check still counts them, since its bench may not reach inside the design and its mutant runs drop assertions |
| mutant scores | tile 96.7% / 95.0%, top 93.3% / 95.0% | tile 96.7% / 95.0%, top 93.3% / 95.0%, revision 1 93.3% / 95.0% (met) |

RTL freeze: commit 648bfd6. After it, one change came from a design review: the shared March C- engine and the one
assertion-arming block, proved equal to the frozen RTL for the tile and the top's own logic. Releases 1.1 and 1.2
change no function and no RTL. Release 1.3 changes the top's function by revision 1, whose RTL was
eco/rev1/rev1.patch on the frozen RTL. After release 1.4 the tree took revision 1's RTL, and four faults of the
top's RTL were mended (design review U1 to U3 and U6). The tile's RTL is the frozen one.

## The 1.2 GHz grade

The 1.2 GHz grade is the tree's design with `core_clk` at 0.833 ns on release 1.4's outlines, built as a full-layer
derivative from the same tree (the plan's section "The 1.2 GHz grade"). `make grade-tree` copies the project, and
the grade's make targets run the 1.1 GHz flow inside that copy on the grade's design files, constraints and configurations, with its own sign-off configurations
signoff/tse_tile_1200.toml and signoff/tse_top_1200.toml over its own limits files, full copies of the locked ones
that differ only in the core period, the crossing bound and the SRAM power for IR (`make grade-limits-check`). The
grade changes no RTL for timing. Its one RTL file of its own, rtl/grade1200/tse_top.sv, gives the core reset
synchronizer eight stages in place of seven (`make grade-rtl-check`), because at 0.833 ns seven stages would let the
core's reset act no sooner than 5.00 ns while `s_axis_tready` may fall up to 5 ns after the reset.

The grade's top was laid out in run 66 on the grade tile of runs 45 and 58, and signed off in runs 67 and 71: SIGNOFF PASS
at `tse_top_1200` (29 checks) and `tse_tile_1200` (28), with the project checks passing on the grade (`make
grade-checks`: utilization, channel, SLVT, flat timing with the tile copies' inputs, spares, tile clock pins, scan shift
through every chain, BIST through the TAP on the final netlists, four-state). Its top's IR maps and routed picture
are in runs/grade1200/ and its BIST table in doc/bist_results.rst (runs/65_word_leak.rst); the grade tile's picture
and IR maps are of runs 52 and 53 (runs/52_grade_closure.rst), whose tile run 58 rebuilt byte for byte. The grade is
not released.

![routed 1.2 GHz grade top](runs/grade1200/tse_top_route.png)

The routed grade top of run 66 on the grade tile's abstracts, with the spare islands outlined in white.

Each make target of the 1.1 GHz part and its counterpart for the grade:

| 1.1 GHz | 1.2 GHz grade | what it does |
|---|---|---|
| `make signoff` | `make grade-signoff` | both levels from a clean checkout to GDS and views, the sign-off of each configuration and the project checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make tile-place`, `make tile-final` | `make grade-tile-place`, `make grade-tile-final` | the tile to placement, or on to GDS |
| `make top-place`, `make top-cts` to `make top-final` | `make grade-top-place`, `make grade-top-cts` to `make grade-top-final` | the top's stages on the tile's views, one target a stage |
| `make views` | `make grade-views` | hand-off views of both levels: GDS, LEF, Liberty for SS, TT and FF (the tile's at the grade's period), netlist, SPEF and SDC |
| `make tile-signoff`, `make top-signoff` | `make grade-tile-signoff`, `make grade-top-signoff` | the sign-off command on each configuration |
| `make project-checks` | `make grade-checks` | the project's own checks on the final databases and netlists |
| `make check-cases`, `make spare-check-cases`, `make tile-pins-check-cases`, `make scan-shift-faults` | `make grade-checks-cases` | the checks seen to fail on bad inputs |
| `make ir-maps IR_RUN=...` | `make grade-ir-maps IR_RUN=...` | IR maps of both levels from the last sign-off runs |
| `make bist-netlist` | `make grade-checks`, then `make grade-bist-doc` | BIST through the TAP on the final netlists; the grade's table goes into doc/bist_results.rst after the 1.1 GHz part's |
| `make four-state`, `make tile-monitor` | `make grade-four-state`, `make grade-tile-monitor` | the four-state reset simulation and the tile monitor on the RTL |

## What is open

- Nothing since release 1.4 is released: release 1.5 (the tree's top at 1.1 GHz and the 1.2 GHz grade) needs its
  release run, `make signoff` beside `make grade-signoff` with `SIGNOFF_ARGS=--record` from one clean checkout, and
  `signoff run --release` on the four configurations.
- The hold ECO now places only its buffers, each on a site that no other net's M1, V1 or M2 crosses, and routes only
  the nets that the buffers split, with every other wire held and clock wires kept at their rule's spacing
  (eco/route, run 40). In the trial on run 31's revision 0 at a 10 ps margin (run 36: 24 buffers, 48 nets routed and
  no other, two rounds) the buffered endpoints rose from +8.13 to +20.15 ps at worst, hold at FF went from +8.1
  (`func`) and +9.6 ps (`shift`) to +10.2 ps, setup stayed +19.5 ps, and no endpoint's hold fell by more than 0.45
  ps. It is still open against its own check (`make top-eco-hold-check`): 20 endpoints that the ECO did not touch
  rose by 0.5 to 1.2 ps from coupling to the new wires (tile 2's `wgt_data[29]`, whose net gained 0.26 fF), over the
  0.5 ps that the check allows. Double spacing for the routed nets (runs 37, 38) left markers against held wiring;
  keep-outs beside held wires on M3 and M4 (runs 42 and 43, a trial option not committed) took the largest move to
  0.89 ps, with 19 endpoints still over 0.5 ps, since 18 of the 24 buffers share a few microns of the stream input's
  registers and their wires must use the tracks there. Every endpoint that the coupling moves rises. The stage in
  `make signoff`, at its 5 ps margin, has nothing to do on run 31's inputs.
- Surviving mutants of the sign-off: at the top 11 (the reset value of ``m_axis_tuser``) and 30 (one tile's March
  address bit inverted, which reads and writes alike), with no behaviour that the interface defines telling them
  apart (design review M1 and M2; the current draw holds no M3 mutant, run 57); in the tile 7
  (extra activation buffer reads) and 103 (the tile's ``bist_done`` losing its reset). The plan now states the tile
  macro access and tile reset rules that 7 and 103 break, and a monitor bound into every tile fails both mutants
  (``make tile-monitor-cases``), but the sign-off's bench may not reach inside the design and its mutant runs drop
  assertions, so the sign-off's mutants check still counts both as surviving (M4, M5, H4).
- The bench entry `stream_reset_word` sweeps the stream reset from four core cycles (three at 1.2 GHz) before to
  three after the strip's first result word is written, as measured on the RTL. It has not been run on a routed
  netlist from before the mend, and a netlist in which that write moved by more than three cycles would leave the
  window outside the sweep.
- The error flag ``err_order`` without its reset (its reset assignment in rtl/tse_pkt_decode.sv removed) passes
  every bench entry at 1.1 GHz: no entry asserts a core reset while ``err_order`` is set and not yet reported. It
  has no test yet (found by a probe simulation outside the repository, run 68).
- The 1.2 GHz grade's design file does not list the bench's `error_report`, `stream_recovery` and `bist_capture`
  tests, which the 1.1 GHz part's does, so the grade's sign-off runs neither them nor their gate-level simulations.
- The rtl check is not a full proof at the top: 8 of 22,052 compare points (the output FIFO's bit 129) rest on
  20,000 random cycles; in the tile, 51 of 7,003 (column sums of the array) do.
- Timing and power rest on the SRAMs' typical-only Liberty and, at the top, on the tile's timing model (flat timing
  passes as a cross-check), so every timing and power figure is an estimate.

## Releases

Releases are named by commit, since the repository carries no tags. Releases 1.3 and 1.4 built revision 1 by the
metal-only change in eco/rev1/ with signoff/tse_top_rev1.toml; both run from a checkout of commit 8306de6, where `make
signoff` builds revision 0 and revision 1 as run 41 did, and are outside the tree's build and CI.

Release 1.4 is commit 8306de6: release 1.3's tile and both top revisions, built by run 41 from commit 6238999 (which
8306de6 changes only in records and documents) and equal to run 31 in every database and sign-off figure.
`signoff run --release` passed on signoff/tse_tile.toml, signoff/tse_top.toml and signoff/tse_top_rev1.toml on it
(run 41 record). No function and no layout changes. What changed from 1.3:

- revision 1's `[frozen]` table lists every metal and via layer of the top (M1 to M9, V1 to V8), so the sign-off
  itself holds M7 to M9 and V6 to V8; `except` still names only the nets that the change routed, `eco_*` and the
  spare flip-flops that joined the clock tree (design review H1; the integration notes say what this holds);
- the flow's hold ECO places only its buffers, on sites chosen clear of other nets' M1, V1 and M2, with every other
  cell locked, and routes only the nets whose pins changed with every other wire held (eco/route, shared with the
  metal-only change); `make top-eco-hold-check` compares every endpoint's hold at FF. At its 5 ps margin it has
  nothing to do on this design, so revision 0 is unchanged (H2, H7);
- the bench's TRST release rounds keep `jtag_tms` at 1 for 10 ns after `jtag_trst_n` rises, as the interface's
  section on resets requires, and the bench fails a round that does not (`make trst-rule-fault`) (H3);
- the plan states when each tile macro is read and the value of each tile control register from its reset, and a
  monitor bound into every tile checks both outside the sign-off (`make tile-monitor`, `make tile-monitor-cases`)
  (H4);
- the cause of revision 1's lower hold through the tile inputs is in the run 32 record (H5), and two scripts that
  nothing ran are removed (H6).

What stays open in release 1.4 is under "What is open" above: the hold ECO's trial still moves 20 endpoints that it
did not buffer by more than 0.5 ps through coupling, every one of them up; the sign-off still counts tile mutants 7
and 103 and top mutants 11, 30 and 108 as surviving; revision 1's routing keeps only the default spacing to held
clock wires; and the rtl check rests on random cycles for 8 compare points at the top and 51 in the tile.

Release 1.3 is commit a98d840: revision 1 of the top with release 1.2's tile, built by run 31 from commit ce3c3ee
(which a98d840 changes only in records and documents), with its sign-off figures recorded. `signoff run --release`
passed on signoff/tse_tile.toml, signoff/tse_top.toml and signoff/tse_top_rev1.toml on it (run 31 record). Revision 0
(release 1.2's tile and top) is built from the same commit by the same `make signoff`, equal to run 25 in every
layout, timing and power figure. What changed from 1.2:

- revision 1 of the top (*Killyleagh-TSE interface*, section "Notify beats"; *Killyleagh-TSE design plan*, section
  "Revision 1"): `RUN` bit 4, `notify`, asks for a status beat directly after the strip's result packet, and status
  beat bits [111:104] read the revision (1; 0 in revision 0). Eight new flip-flops at the output bank and the
  sequencer carry it, on spares.
- the change is made as a metal-only ECO of the routed top, in eco/rev1/: a patch to the RTL, bench, model and cases;
  the patched RTL through the base's synthesis; its logic mapped onto the top's spare cells with no cell added,
  removed, moved or resized; only the nets whose pins changed routed, every other wire held; the stock final report,
  GDS and hand-off views; and signoff/tse_top_rev1.toml with a [frozen] table against release 1.2's top.
- the plan and the interface now state the strip credit (at most four started strips whose last word is unread) and
  a stream reset's discard of a cut packet from the output queue, which revision 0's RTL already had (design review
  N1, N2).
- the surviving mutants have no better test: no behaviour that the interface defines tells them apart (M1 to M5).

Release 1.2 is commit ae4d056: the design and flow of run 25 (built from commit c1891ed, which ae4d056 changes only
in records and documents), with its sign-off figures recorded. `signoff run signoff/tse_tile.toml --release` and
`signoff run signoff/tse_top.toml --release` both passed on it (run 25 record). What changed from 1.1, with the
function and RTL unchanged:

- the tile's edge inputs are budgeted -4 ps against the mean clock arrival at FF in place of -20 ps, from the
  earliest arrival that the top presents, the tile pin's error band and the tile model's error; the tile's timing
  model carries the clock pin's slew and input constraints timed with the derates at five input slews, and its hold
  repair may use the kit's delay cells, so a tile carries 666 hold buffers in place of 2,344 and hold at the tile
  inputs is the top's, reported for each copy by flat timing (design review R40);
- spare cells at both levels, 540 in 10 islands in the tile and 882 in 21 along the top's spine, about 2% of each
  level's own cell area, every register within 29.1 um of an island, with a check that counts them (the plan's spare
  cells section; the integration notes say how a metal-only change uses them);
- each SRAM clock tap is chosen at both corners, 65 ps ahead at SS and 28 ps at FF, and the odd output SRAM's
  leads by 64.2 ps and 29.2 ps where it led by 32.6 and 1.3 ps (R41);
- an ECO that routes a routed top now finishes clean: kept wires of nets with a non-default rule go to the router
  without the rule and get it back after (R42).

Release 1.1 is commit 8668344: the design and flow of run 21 (built from commit 371ae6c, which 8668344 changes only
in records and documents), with its sign-off figures recorded. `signoff run signoff/tse_tile.toml --release` and
`signoff run signoff/tse_top.toml --release` both passed on it (run 21 record). What changed from 1.0, with the
function and RTL unchanged:

- each level orders its scan chains again along the built clock tree, so consecutive flip-flops share a leaf buffer
  (design review R34);
- hold is repaired with margins derived from the estimate's measured error, 12 ps at the top and 16 ps in the tile,
  in place of 20 and 15 ps (R35);
- the tile clock H is RVT BUFx12 throughout, and a routed stage swaps threshold-voltage flavours of its buffers and of
  the clock tree step's delays on the extracted wires, which puts each tile clock pin within 7 ps of its target at
  both corners (R36 to R38);
- the same stage takes setup paths under 12 ps at SS and hold paths under 5 ps at FF by flavour swaps, with no
  routing (R39, run 20 record).

Release 1.0 is commit 1943585 (run 18). Releases 1.3, 1.2, 1.1 and 1.0 stay at their commits and build with `make
signoff` from a checkout of them, as runs 31, 25, 21 and 18 did; release 1.2's design is also revision 0 of releases
1.3 and 1.4, and release 1.3's revision 1 is release 1.4's.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the plan (specification), the interface manual, the design review table, the integration notes and the power grid as built |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` holds the SRAM simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench, the scan shift, four-state and netlist BIST benches and their cell models |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level, floorplan generators, scan and clock tap scripts |
| `signoff/`, `designs/` | sign-off configurations, the list of open items and design files; the limits files are locked |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | the runs table, the records of runs that decided something, sign-off figures and layout pictures |

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants at both levels; the tile through placement with its floorplan, scan shift and early sign-off checks; the four-state reset simulation; the test reset rule's failing round, and the tile monitor on every bench entry and on the two mutants that it must fail; the bench fault case (below); the top through placement with its floorplan check and early sign-off; for the 1.2 GHz grade its limits, its tree and `tse_top` file, the bench fault case, four-state, bench, coverage and mutants on its RTL, and both levels through placement with early sign-off. The grade tile's bench, coverage and mutants are left to the grade's sign-off, because its tile RTL is the frozen tile that the 1.1 GHz steps check |
| `make grade-tree` | the grade's tree in `build/grade1200/tree` and its design files as the sign-off reads them |
| `make grade-tile-place`, `make grade-top-place` | the grade's levels to placement in `build/tse_tile_1200` and `build/tse_top_1200`, inside the grade's tree |
| `make grade-tile-stages`, `make grade-top-stages` | the worst setup path at SS into each stage of a placed or routed database of the grade |
| `make grade-limits-check`, `make grade-rtl-check` | the grade's limits against the locked files and its `tse_top` against the tree's, each with a `-cases` target that must fail |
| `make grade-tile-final`, `make grade-tile-views`, `make grade-tile-signoff`, `make grade-top-signoff` | the grade's tile to GDS and its hand-off views in `build/tse_tile_1200`, and the sign-off of each grade configuration |
| `make grade-four-state`, `make grade-tile-monitor` | the four-state reset simulation and the tile monitor on the grade's RTL |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, then `signoff run` on both configurations and the project checks; several hours |
| `make views` | the hand-off views of both levels in `build/tse_tile/views` and `build/tse_top/views`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF a corner and SDC a mode |
| `make bist-netlist` | the memory BIST through the TAP on the final netlists, then a planted fault in each macro's model, one a run |
| `make ir-maps IR_RUN='run 25'` | pictures of both rails' static IR drop at both levels from the last sign-off runs, with a colour scale, the tiles, SRAMs, bump pads and feed points, and the run named in the title, into `runs/` |
| `make top-queue-path` | wire and worst slack at SS of the output queue's read data on the routed top |
| `make top-hold-classes`, `make tile-hold-classes` | each hold buffer of the routed level classed by the path that it repairs, chain connections by where their clock paths part, and each endpoint's hold slack at FF on the estimates against the extraction, by class |
| `make top-eco-hold-check` | hold at FF of every endpoint, both modes, before the hold ECO (`HOLD_BEFORE_DB`, `HOLD_BEFORE_SPEF`) and on the finished top: the buffered endpoints must rise, and no endpoint outside the buffered nets' fan-out move by more than 0.5 ps |
| `make top-htree-swaps` | the tile clock pins' error on the routed top as built and with the H's feed repeater swapped and delays put ahead of the register tree, in a session that writes nothing |
| `make top-power-sources` | reads both levels' sign-off feed points off the floorplanned top and compares them with the `[power]` tables of the sign-off configurations |
| `make project-checks` | the project's own checks on the final databases (below) |
| `make tile-place`, `make tile-final` | the tile to placement, or on to GDS, in `build/tse_tile` |
| `make top-place`, `make top-final` | the top to placement, or on to GDS, in `build/tse_top`, on the tile's views |
| `make cases` | regenerates the bench's inputs and expected outputs from the reference model |
| `make bench`, `make mutants` | the function checks of the sign-off command alone |
| `make bench-fault-cases` | the sequencer's `err_desc` without its reset (`tests/cases/top_fault_err_desc.patch`) on a copy of its file: the bench entry `reset_idle_packet` must fail on the status beat after its last core reset; `BENCH_FAULT_DESIGNS=build/grade1200/tse_top_1200.json` runs it on the grade |

The project's own checks cover what the sign-off command does not measure. Each was seen to fail on a bad input,
which `make check-cases`, `make spare-check-cases`, `make tile-pins-check-cases`, `make scan-shift-faults`,
`make four-state-fault`, `make bist-netlist-fault`, `make trst-rule-fault` and `make tile-monitor-cases` repeat
(`make grade-checks-cases` on the grade).

| check | command | what it holds |
|---|---|---|
| tile floorplan and utilization | `scripts/check_floorplan.py` | outline, macro places and orientation, keep-outs, pin sides, chains, routing layers, utilization both ways (56% target) |
| top floorplan and channels | `scripts/check_top_floorplan.py` | macro orientation (R0, R180, MX, MY only), tile orientation, port sides, plain channels of at most 10 um |
| tile clock pins | `scripts/tile_pins_check.py` | each tile's clock pin within 10 ps of its target at SS and FF, from the top's swap stage |
| SLVT share | `scripts/slvt_share.py` | at most 25% of each level's own cells |
| spare cells | `scripts/spare_check.py` | each level's spare cells by type and island against the plan's tables, inputs tied, outputs open, dont_touch, every register within reach of an island |
| flat timing | `scripts/flat_timing.sh` | both levels' final netlists and parasitics in one OpenSTA session a mode and corner, setup at SS and hold at FF, and the worst hold through each tile copy's inputs on a line of its own |
| scan shift | `scripts/scan_shift.py` | a pseudo-random shift through every chain of both levels on the final netlists, chains traced from the netlist |
| four-state reset | `scripts/four_state.py` | Icarus from an all-X start: no control output unknown after the specified resets |
| BIST on the netlists | `scripts/bist_netlist.py` | all 20 SRAMs pass March C- through the TAP, and each planted fault sets its own macro's flag alone |
| tile rules | `make tile-monitor` | a monitor bound into every tile during every bench entry and `bist_end_reset`: each macro enabled only when the plan's tile macro access rule allows, and every tile register at its reset value from the second edge of its reset |
| test reset rule | the bench itself | `jtag_tms` at 1 while `jtag_trst_n` rises and at every TCK rise less than 10 ns after it, in every bench entry |
| feed points | `scripts/power_sources.py` | the sign-off's IR feed points of both levels equal those read off the floorplanned top |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files.
