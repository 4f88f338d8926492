# Henan-RX

Henan-RX is the burst receiver and LDPC decoder pool of a VDE-SAT ground
gateway, built in IHP SG13G2 at 102.4 MHz. It takes 64 carriers of tagged
samples (6.4 Msps on a 32-bit AXI4-Stream), finds each burst by its 32-symbol
pilot, demodulates the 1,152 payload symbols into LLRs, decodes the rate-1/2
codeword of 2,304 bits in one of four LDPC decoders, checks its CRC and sends
the decoded burst out on a 64-bit AXI4-Stream. The top level `henan_rx`
holds the shared logic and two sample SRAMs, and places four copies of the
hardened decoder partition `ldpc_dec` (four SRAMs each) two by two around
its spine.

![Routed top level (henan_rx-final-19): four partitions around the spine, the sample SRAMs in the spine's west half](runs/henan_rx-route.png)

**The head of this branch** mends two faults of the top's RTL since release
1.1 (design review R39 and R40, `runs/closure-9.rst`), holds the outputs on
`clk` against the partitions' flops with a stage of its own (R41,
`runs/closure-10.rst`), stands the partition's two central SRAMs
1.92 um apart (R42, `runs/closure-11.rst`), and keeps each synchronizer
of the top alone with its two stages: the second stage is the first
stage's only load and scan successor, on the same clock net, with no
lockup latch, delay cell or buffer between them (R43 and R44,
`runs/closure-12.rst`). Both levels were built again by make from an
empty build folder, and both are signed off; the table below gives
their figures.

- `henan_rx-final-19` (built by make at `1e69642` on the partition's
  views from `ldpc_dec-final-13`): **SIGNOFF PASS**, 30 checks, in
  the whole run with `--record` from a clean checkout of `4bb9b0a`:
  setup +0.810 ns, hold +0.077 ns, crossings 16 of 16, 244.60 mW at full
  load, drop 0.631% / 0.653%. `make synchronizers` lists its 12 first
  stages, each driving only its second stage, both on one clock net. The
  project's own checks pass on it, but for the macro-outline check,
  which fails on the kit's own off-grid SRAM pins (Status).
- `ldpc_dec-final-13` (built by make at `0b87613`, from flow inputs equal
  to `2a407d7`'s): the figures of `ldpc_dec-final-12` in every stage
  summary, and **SIGNOFF PASS**, 30 checks, in the whole run from a clean
  checkout of `4bb9b0a`, whose record check matched `ldpc_dec-final-12`'s
  rows in `runs/signoff.csv` (23 of 23): setup +0.436 ns, hold +0.086 ns,
  port-register skew 0.305 ns, drop 0.065% / 0.219%, 57.86 mW with the
  decoder iterating. The kit's decks find no marker at the SRAM outlines
  of `ldpc_dec-final-12`.
- `henan_rx-final-17` (built at `2a407d7`) failed sign-off's crossings
  check at `u_jtag_tap.u_running_sync`, and `henan_rx-final-18` (built
  at `dc67e6a`) passed sign-off with a delay cell that the ECO's hold
  repair had put between the core reset synchronizer's stages (R44); its
  record was not committed, and neither is signed off
  (`runs/closure-11.rst`, `runs/closure-12.rst`).
- `henan_rx-final-14` on `ldpc_dec-final-10`, signed off before at
  `39ce6ce`, carry the NW.b and M2.b markers between the abutted SRAMs;
  their figures are in this README as of `37f48e4` and in
  `runs/closure-10.rst`.
- The RTL repairs' tests are in the top bench's `mbist_abort` run (three
  carrier orders while its bursts come in, and a core reset in element 0
  of a BIST run), and `make check-lanes` runs the bench on a two-lane
  build. Each fails on the RTL before the repairs (`4bfca27`).

**Release 1.2** is in progress and is not signed off as a whole. Its
partition has a new clock tree, built by the flow's own builder
(`flow/clock_tree.tcl`) in place of OpenROAD's tree builder, with the items
that waited for its rebuild (design review R30, R31, R36 to R38)
(`runs/closure-8.rst`). The top above is built on it, but release 1.2's
aims for the top (insertion, tree cells, power, the before-and-after
table) are not judged yet.

- `ldpc_dec-final-9` (built by make, its stages up to the tree at
  `d911c28` and its ECO at `50943c3`): **SIGNOFF PASS**, 29 checks, in the
  whole run with `--record` from a clean checkout of `ac1ac8b`; setup
  +1.066 ns, hold +0.078 ns, port-register skew 0.386 ns, 57.78 mW with
  the decoder iterating, of which the Clock group 7.05 mW (13.60 mW in
  release 1.1). Mean `clk` insertion at the slow corner 2.014 ns (earliest
  1.781, latest 2.611 ns) against 4.515 ns on sign-off's parasitics, 1.968
  ns in its `.latency` view against 4.419 ns; 734 clock-tree cells besides
  the 62 gates against 1,563, and 1,335 hold buffers against 1,469.
  **SIGNOFF PASS** with `--release` from a clean checkout of `1e20521` (30
  checks, the record among them).

**Release 1.1** is the signed-off release of both levels. It added antenna
protection across the partition's edge, antenna figures in both levels'
LEF abstracts, supply taps that all meet the die edge with a top grid that
feeds them at the outline fixed at RTL freeze, and a bench check for the
last surviving mutant that a port can see; the RTL and constraints were
those of release 1.0 (RTL frozen at `28fb2b0`, with four listed changes
since, see the specification, section "RTL freeze"). Its databases were
built by make from the flow as it stood then (`runs/closure-4.rst` to
`runs/closure-7.rst`); the flow at the head of this branch builds release
1.2's partition instead.

- `ldpc_dec-final-7` (built at `0461247`): **SIGNOFF PASS**, 29 checks
  passed in the whole run that renewed its record, and **SIGNOFF PASS**
  with `--release` from a clean checkout of `cd49e8f` (30 checks): setup
  +0.494 ns, hold +0.051 ns, 64.96 mW with the decoder iterating. A clean
  checkout of `4ef2f1d` with an empty build folder rebuilt it with the
  same DEF, netlist, LEF and Liberty views, byte for byte, and an equal GDS.
- `henan_rx-final-12` (built by make at `bbe2182`, its stages up to the
  ECO at `03fc9c5`), on those views: **SIGNOFF PASS** in the whole run
  with `--record` from a clean checkout of `ace32e2` (30 checks), and
  **SIGNOFF PASS** with `--release` from a clean checkout of `63a6d78` (31
  checks, the record among them): setup +0.404 ns, hold +0.083 ns, drop
  0.745% / 0.774%, 280.93 mW at full load, die 2,896.32 x 2,215.08 um
  (`runs/closure-7.rst`).
  A clean checkout of `63a6d78` rebuilt it by make, on the partition's
  rebuilt stages, with every database byte for byte the same and an equal
  GDS (its record dates aside).
- The project's own checks passed on both, and the hand-off views were
  written and read back from these two databases.

Release 1.0 was `ldpc_dec-final-6` and `henan_rx-final-9` (release runs
from `67207df` and `7f02534`). `tb/pending` lists what still misses, and
the Status section below what is open.
Figures name their run and commit.

## Targets and results

Figures are from the runs named, at the slow corner (1.08 V, 125 C) with 5%
derates and 0.29 ns setup uncertainty. Sign-off figures come from the
`signoff` command on the final databases of the commits named; the runs are
listed in `runs/runs.csv` with their records in `runs/`, and sign-off's own
figures are recorded in `runs/signoff.csv`.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Clock | 102.4 MHz (9.766 ns) | all flows, benches and sign-off at 9.766 ns |  |
| Partition setup | no violation | +0.436 ns (SIGNOFF PASS, 29 checks) | whole `signoff run --record` on `ldpc_dec-final-12` (built at 07d90b7, from its ECO at 2a407d7), clean checkout of 2a407d7; matched (record 23 of 23, SIGNOFF PASS, 30 checks) by the whole run on `ldpc_dec-final-13` (rebuilt at 0b87613), clean checkout of 4bb9b0a |
| Partition hold | no violation, 50 ps uncertainty | +0.086 ns | same |
| Partition port-register skew | within 0.5 ns of the mean | 0.305 ns slow (`u_post_mem.g_bank[0].bank_rd_en` 0.31 ns late), 0 of 202 over | same |
| Partition capacitance, slew, fanout | Liberty limits | electrical passed, 28 of 28 items | same |
| Partition DRC, LVS, antennas | none | none (DRC 3 of 3, LVS 11 of 11); the stricter antenna deck finds no gate over the ratio either; the kit's main and extra rules find no marker within 3 um of the four SRAM outlines, which sign-off takes as black boxes | same; `make check-antenna-strict`, `make check-macro-edges-drc` on `ldpc_dec-final-12` |
| Partition static IR drop | 0.6% at full load (the partition's share of the specification's 2% at 1.25 x full load, which is 1.6% at full load) | 0.219% on VSS (2.62 mV), 0.065% on VDD (0.78 mV), with the decoder iterating | same |
| Partition power, decoder iterating | (a part of full load) | 57.86 mW at the typical corner, of which the Clock group 7.02 mW | same |
| Idle and one-satellite power | at most 15% and 40% of full load (standard cells) | idle 4.0% and one satellite 26.8% of the 125.24 mW full load (partitions counted idle or busy by their own runs, so their share is an estimate) | `make check-power-figures` on `henan_rx-final-19` and `ldpc_dec-final-13` |
| Codeword at 10 iterations, loading hidden | at most 8,500 cycles | 8,160 cycles (`FIGURE codeword_cycles`) | partition bench `workload` |
| Write-back after read | at most 16 cycles, no stall | 14 cycles, RTL assertion in every run | partition bench, all runs |
| Partition utilization | 56% | outline at 56% of the frozen netlist; rows of the full band 67.5%, columns 55.6% and 61.0% placed (`ldpc_dec-place-11`); 332,255 um2 of standard cells routed with clock tree, hold buffers and diodes | `make check-region-util`, `make cell-kinds` on `ldpc_dec-final-13` |
| Partition shape | 1.6:1 | 1,403.52 x 876.96 um die (1.600:1) | `make check-region-util` |
| Channels between partitions | at most 30 um | 29.76 um | `make check-region-util` |
| Flops behind clock gates | at least 90% | 98.1% of 17,664 (synthesized netlists of this build) | `make check-gated-flops` |
| Cells | about 72,000 | 56,700 synthesized cells (top 17,708, partition 9,748 x 4); 85,362 standard cells placed and routed (top 27,610, partition 14,438 x 4), fill aside | sign-off's `synth_cells` and `make cell-kinds` on `henan_rx-final-19` and `ldpc_dec-final-13` |
| Partition coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | whole `signoff run --record` on `ldpc_dec-final-12`, clean checkout of 2a407d7; CI, `signoff --only coverage` |
| Top coverage | 90% of lines and branches | 99.3% of lines, 97.8% of branches (both levels' RTL) | whole `signoff run --record` on `henan_rx-final-19` (built at 1e69642), clean checkout of 4bb9b0a; CI, `signoff --only coverage` |
| Top setup and hold | no violation | setup +0.810 ns and hold +0.077 ns in sign-off's slack check (60 of 60 items, every mode and corner); the flow's extraction reads +0.560 / +0.050 ns and flat timing +0.236 / +0.014 ns | whole `signoff run --record` on `henan_rx-final-19` (built at 1e69642), clean checkout of 4bb9b0a |
| Top capacitance, slew, fanout, port buffers | Liberty limits, a buffer at every digital port | electrical passed, 28 of 28 items | same |
| Top routing | no overflow before detailed routing, no markers, no antennas | no overflow; no markers and no antenna nets; antenna, grid, parasitics, routing and structure checks passed | `henan_rx-route-16`, `henan_rx-eco-17`, `henan_rx-shift-hold-8`, `henan_rx-port-hold-6`, `henan_rx-loads-17`, `henan_rx-antenna-11`, same run |
| Top DRC, LVS, antennas | none | DRC (3 of 3) and LVS (11 of 11) passed; the stricter antenna deck finds no gate over the ratio; the kit's NWell and Metal2-to-Metal5 tables over the whole GDS, the four partition copies and the SRAMs' insides included, find no marker; the kit's main and extra rules at the six macro outlines find 16 `metal1_pin_Offgrid` markers on the kit's own off-grid pin shapes of the sample SRAM and nothing else (a listed miss, Status) | same; `make check-antenna-strict`, `make check-kit-tables`, `make check-macro-edges-drc` on `henan_rx-final-19` |
| Top static IR drop | 1.0% at full load (the top's share of the same 1.6%) | 7.57 mV on VDD (0.631%) and 7.84 mV on VSS (0.653%), fed at the taps where they meet the die edge, 244.60 mW; with the partition's drop added (0.065% / 0.219%), 0.70% / 0.87% at full load, 0.87% / 1.09% at 1.25 x against 2%; the taps' current at 1.25 x full load is at most 28.4% of the LEF's density limits (TopMetal2 at a VSS tap) | same; `make check-tap-current` |
| Top port-register skew | within 0.5 ns of the mean (with macros); `apb_pclk` within 0.6 ns | `clk` 0.221 ns, `apb_pclk` 0.509 ns, `jtag_tck` 0.352 ns at the slow corner; every `clk` register in shift mode 0.928 ns (bar 1.5); clock slew 88.4 ps; clock checks 27 of 27 items | same |
| Top clock-domain crossings | sign-off's crossings rules | passed, 16 of 16 items; each of the 12 synchronizers' first stages drives only its second stage, both on one clock net | same; `make synchronizers` on `henan_rx-final-19` |
| Flat timing across the hierarchy | no violation | passes in three modes at both corners: worst setup +0.236 ns (function, slow, inside a partition), worst hold +0.014 ns (fast, from `u_dec3`'s BIST fail flag of bank 1 to `status_fail[15]`, the same in every mode) | `make check-flat-timing` on `henan_rx-final-19` with the sign-off run's parasitics |
| Skew across the hierarchy | within the check's 0.10 ns of mean skew | -0.045 ns slow (`u_dec1` inputs) and +0.043 ns fast (`u_dec1` outputs) at worst; every crossing pair meets setup and hold (hold +0.312 ns slow, +0.014 ns fast); mean insertion over the register clock pins 2.930 / 1.259 ns at the top, 3.280 to 3.291 / 1.409 to 1.418 ns in the partitions | `make check-skew` on `henan_rx-final-19` |
| Memory BIST | clean and faulty runs from an idle pool | passed on the final netlists of both levels, all 18 SRAMs | `make check-mbist-netlist` on `henan_rx-final-19` and `ldpc_dec-final-13` |
| Scan shift | every chain shifts | partition: 6 chains, 3,057 of 3,057 flops; top: 28 chains, 17,664 of 17,664 flops | `make check-scan-shift` on `ldpc_dec-final-13` and `henan_rx-final-19` |

Release 1.1's figures for the same targets are in this README as of
`63a6d78` (its release run) and in `runs/closure-7.rst`.
Release 1.2's aims for the partition, on `ldpc_dec-final-9` (sign-off's
whole run with `--record` from a clean checkout of `ac1ac8b`, `make
clock-latency` and `make cell-kinds`; `runs/closure-8.rst`):

| Aim | Release 1.1 (`ldpc_dec-final-7`) | Release 1.2 (`ldpc_dec-final-9`) |
|---|---|---|
| Mean `clk` insertion, slow, at most 2.8 ns | 4.515 ns (3.338 to 5.462); view 4.419 ns | 2.014 ns (1.781 to 2.611); view 1.968 ns |
| Mean insertion, typical / fast | 2.796 / 1.849 ns | 1.290 / 0.872 ns |
| Clock-tree cells besides the gates, at most 800 | 1,563 (34,719 um2) | 734 (14,987 um2) |
| Hold buffers (reported) | 1,469 | 1,335 |
| Port-register skew, at most 0.4 ns | 0.498 ns | 0.386 ns |
| Setup / hold, no loss | +0.494 / +0.051 ns | +1.066 / +0.078 ns |
| Static drop VDD / VSS, no loss | 0.059% / 0.223% | 0.059% / 0.318% (worse, within the 0.6% share) |
| Clock group power, decoder iterating, a quarter off | 13.60 mW of 64.96 mW | 7.05 mW of 57.78 mW (48% off) |

Synthesized cell counts are every standard cell of the synthesized
netlists, macros aside (sign-off's `synth_cells`). The plan counts logic
cells, buffers and tie cells aside (sign-off's `logic_cells`): the
partition has 9,742 against the plan's 14,000 and the top 17,702 against
16,000 (`henan_rx-final-19`), so the whole design, at 56,670, is below the
planned 72,000. The tree, repair buffers, diodes and tie cells bring the
routed design to 85,362 standard cells. No logic was added
to reach a size. `LANES` is 3 by the rule in the specification (section
"Hypothesis lanes"), which brings the design nearest 72,000 cells.

## Status

Closed:
- Specification (`doc/spec.rst`), port and register document
  (`doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`); RTL freeze declared with the
  frozen cell areas and outlines, and each later change listed with its
  reason.
- Bit-exact Python model of the decoder and demodulator, with the acquisition
  reference and the output framing (`model/`); it generates the benches' cases
  into `tests/cases/`.
- RTL of every unit at full size (`rtl/`), with SRAMs, clock gates, clock
  multiplexers and synchronizers behind wrappers (`rtl/lib/`). A decoder's
  clock gates open while its reset is held, so every flop behind them clears
  without a reset edge, and the dispatcher counts a codeword against its
  decoder until the codeword's status word has left.
- Partition bench: 11 runs pass, 99.5% of lines and 99.2% of branches;
  gate-level simulation of the synthesized and final netlists passes (22 of
  22 on `ldpc_dec-final-12`).
- Top bench: 12 runs pass, the pool run among them (bursts lost under long
  backpressure on `m_axis`, with an RTL assertion in every run that a word
  offered to a draining decoder is taken at once, and a generated guard
  case whose pilot must be lost inside decoder 0's 7-cycle guard, which
  catches mutant 93, design review R32). Gate-level simulation of the top
  passes from all four starts on both netlists (24 of 24 on
  `henan_rx-final-19`).
- Both levels built by make with the post-route steps as scripted stages:
  release 1.0 (`runs/closure-2.rst`, `runs/closure-3.rst`) and release 1.1
  (`runs/closure-4.rst` to `runs/closure-7.rst`): the partition's port
  diodes, antenna figures in the LEF abstracts, the top's antenna repair
  within its margin, diodes at its input ports and on the ECO's new cells,
  the taps at the die edge with the grid that feeds them, a load repair
  stage after the top's ECO, and an antenna stage that gives each partition
  input pin and each gate that a partition output drives a diode on its own
  Metal2. The partition,
  rebuilt by make from an empty build folder, came out as
  `ldpc_dec-final-7` (same DEF, netlist and views; equal GDS).
- Hand-off views of both levels (`make handoff`) and their read-back check
  (`make handoff-check`) on `ldpc_dec-final-7` and `henan_rx-final-12`,
  again on `ldpc_dec-final-10` and `henan_rx-final-14`, on
  `ldpc_dec-final-12` and `henan_rx-final-17`, and on `ldpc_dec-final-13`
  and `henan_rx-final-19`: 22 views read back in fresh sessions with no
  warning. Both LEFs carry
  antenna figures on every signal pin that reaches a gate or a diffusion,
  and the top's twelve supply taps are LEF pins that meet the north and
  south edges (integration notes, sections "Antenna figures" and "Power").
- Static IR drop and power at full load on both levels, with the partition's
  power window on the decoder iterating (`runs/ir-1.rst`; the head's
  figures in the table, release 1.1's in `runs/closure-7.rst`; the top's
  current per tap from `make check-tap-current`, which passes at 1.25 x
  full load with at most 28.4% of the LEF's current density limits on
  `henan_rx-final-19`, 33% in release 1.1).
- Own checks on release 1.1 (`runs/closure-7.rst`): flat timing in every
  mode at both corners, skew across the hierarchy at both corners, scan
  shift through all 28 chains of the top and the partition's six, memory
  BIST on both final netlists, the three power figures, gated flops
  (98.1%), the four-state reset simulation, region utilization, shapes and
  channels, the stricter antenna check on both levels' GDS and the tap
  current check pass on `henan_rx-final-12` and `ldpc_dec-final-7`; each
  also fails on its bad input (`make checks-reject`).
- Own checks on the head (`runs/closure-12.rst`): flat timing, skew,
  scan shift, memory BIST, the power figures, the stricter antenna check,
  the kit's NWell and Metal2-to-Metal5 tables over the whole GDS, tap
  current and region utilization pass on `henan_rx-final-19` (scan shift,
  memory BIST, power and region utilization with `ldpc_dec-final-13`);
  the macro-outline check and the stricter antenna check pass on
  `ldpc_dec-final-12`, whose figures `ldpc_dec-final-13` repeats. Gated
  flops, the four-state reset simulation and the two-lane bench read only
  synthesized netlists or RTL, which did not change, and were not run
  again. `make check-macro-edges-drc-reject` and `make
  check-kit-tables-reject` fail on their bad input as they should.
- Top-level RTL repairs (design review R39, R40; `runs/closure-9.rst`):
  the search holds the ring's write of a sample instead of dropping a
  job, and the ring SRAMs' `BIST_EN` falls one edge after a core reset
  clears their enables. The top bench's `mbist_abort` run plays three
  carrier orders (the reported order change, bunched frames, a new order
  each frame) and a core reset in a BIST run; each fails on the RTL before
  the repairs and passes after, also with `LANES` = 2 (`make
  check-lanes`). The top's mutants check keeps release 1.1's three
  survivors only (also on `henan_rx-final-19`).
- Output-port hold across the hierarchy (design review R41,
  `runs/closure-10.rst`): flat timing of `henan_rx-final-13` missed hold
  by 0.019 ns at `m_axis_tdata[4]`, since it counts the output budgets
  from a partition flop and the partitions' flops sit 0.43 ns (slow) after
  the top's registers. The stage `henan_rx-port-hold` gives each output on
  `clk` under that lateness a delay cell ahead of its port buffer (65
  ports; 64 on `henan_rx-final-19`); flat timing passes on both tops.
- Macro outlines (design review R42, `runs/closure-11.rst`): the
  partition's two central SRAMs stand 1.92 um apart (`macro_gap`), and
  `make check-macro-edges-drc` runs the kit's main and extra rules in
  windows around every macro outline of both levels, which sign-off's DRC
  takes as black boxes. It passes on `ldpc_dec-final-12` (four SRAMs) and
  fails on its bad input, two of the SRAMs abutted (NW.b and M2.b).
  `make check-kit-tables` runs the kit's NWell and Metal2-to-Metal5
  tables over each level's whole GDS, and finds no marker on
  `henan_rx-final-19`, the four partition copies included.
  Both sign-off configurations ask for the extra rules at a release too.
- Synchronizer pairs at the top (design review R43 and R44,
  `runs/closure-12.rst`): the placement stage puts each synchronizer's
  second stage, found by the D pin that its first stage drives, right
  after its first stage in the chain; the ECO moves a first stage onto
  its second stage's delayed clock net; and every top stage that adds or
  sizes cells holds the net between the stages out of its repairs
  (`flow/synchronizer_pairs.tcl`). On `henan_rx-final-19` sign-off's
  crossings check passes 16 of 16 items, and `make synchronizers` lists
  each of the 12 first stages driving only its second stage, both on one
  clock net.
- Release 1.2's partition (`runs/closure-8.rst`): the flow's own clock
  tree builder, the root gate and reset synchronizer beside the clock pin,
  the `rst_n` exceptions narrowed to the asynchronous pins (design review
  R30), port diodes placed with the cells (R31; all 177 signal ports,
  `llr_data[65]` among them), no chain ending on the synchronizer's first
  stage (R37), tie nets out of the SRAM pin registers (R38), and ECO
  diodes at the gates that the stricter deck read over the ratio on the
  first build. SIGNOFF PASS at its level; the stricter antenna check,
  scan shift and MBIST on its final netlist pass.

Open:
- The tree stage's lead (`clock_partition_lead`, -0.26 ns in
  `flow/levels/henan_rx.tcl`) was derived from release 1.1, whose long
  hold-back chain made routing slow the registers by 0.27 ns. Behind the
  new three-cell chain routing made them 0.17 ns faster, so on
  `henan_rx-eco-13` the partition pins came 0.46 ns after the ECO's
  target, and the ECO moved the 225 top registers that face the
  partitions onto the partitions' port registers with 256 clock buffers
  (`runs/closure-9.rst`). The partitions' flops still sit 0.35 ns (slow)
  after the top's registers on `henan_rx-final-19`, which was built with
  the same lead, and the port-hold stage answers that at the outputs (64
  delay cells). A trial of the stages from the tree on
  (`henan_rx-cts-15t` to `henan_rx-final-15t`), with the lead at +0.35 ns
  and nothing of it committed or signed off (`runs/closure-10.rst`), needed 84 clock buffers at facing registers
  instead of 256, one ECO round instead of three and 8 port-hold cells
  instead of 65, and ended at setup +0.535 ns and hold +0.055 / +0.042 ns
  at the flow's extraction, with the top's registers' mean at 3.61 ns. It
  puts the lead near +0.25 ns. That change to `flow/levels/henan_rx.tcl`
  is still to be made; the top's rebuilds for the SRAM gap and the
  synchronizer pairs kept the lead as it was.
- The ECO's shift rounds repair hold on the resizer's estimate and report
  a round that moves no cell on that estimate; the shift-hold stage after
  it now checks and mends hold on a fresh extraction
  (`flow/top_shift_hold.tcl`), but the ECO's own figures for such a round
  stay estimates.
- Release 1.2's aims for the top (mean insertion, tree cells, hold
  buffers by stage, clock power per window, the Liberty view's hold and
  clock-to-output at the ports) and its before-and-after table are not
  judged on `henan_rx-final-19`; the integration notes describe release
  1.1 throughout. Design review R35 (the chain in order
  along one row with a diode at its first gate) is through a routed top
  now but not closed.
- `make check-macro-edges-drc` fails at the top with 16 markers of
  `metal1_pin_Offgrid` within 3 um of the west sample SRAM's outline. They
  are the kit's own Metal1 pin shapes of `RM_IHPSG13_1P_512x64_c2_bm_bist`,
  256 of which lie off the 5 nm grid in the kit's GDS; the SRAM stands on
  the grid. No other rule has a marker at the top's six macro outlines
  (`runs/closure-11.rst`; the same 16 on `henan_rx-final-19`,
  `runs/closure-12.rst`). The check judges every marker at an outline,
  the macro's own among them, so this stays a listed miss.
- No release run (`signoff run --release`) was made of the head's two
  levels.
- `make check-lanes` leaves out the pool run, whose guard case is timed
  for three lanes.
- The partition's drop on VSS read 0.317% of its 0.6% share on
  `ldpc_dec-final-10` (0.223% in release 1.1), at a group of eight
  padding cells and two tree buffers that stand together near the root,
  and 0.219% on `ldpc_dec-final-12`; on `ldpc_dec-final-10` its SRAM pins
  took 460 hold buffers
  against 297 (the other kinds fell: shift 316 against 619, function 366
  against 442, input ports 97 against 111), not traced further.
- The top bench's twelve runs take 147 s together (sign-off's bench
  check on `henan_rx-final-19`, from a clean checkout of `4bb9b0a`; 213 s
  of CPU on `henan_rx-final-17`) against the 40 s that sign-off's
  bench guidance asks for, since four of them carry a full burst, which
  lasts 11.84 ms on its carrier (`tb/pending`). The same length sets the
  time of `make ci`, 37 minutes in the last landed CI run against the 20
  that CI aims at (below).
- Release 1.1's two levels were rebuilt from empty build folders one at a
  time (the partition from `4ef2f1d`, the top on the partition's rebuilt
  stages from `63a6d78`), not together in one run of `make signoff`.
- Margins that pass but are small on `henan_rx-final-19`: the top's
  `apb_pclk` port-register skew (0.509 ns against 0.6) at the slow corner,
  hold at the top (+0.077 ns in sign-off's slack check, +0.050 ns at the
  flow's extraction, at the 0.05 ns uncertainty), and flat hold at
  `u_dec3`'s outputs (+0.014 ns fast, from bank 1's BIST fail flag to
  `status_fail[15]`), against +0.026 ns on `henan_rx-final-17`.
- `duplicates` lists the session setup of the ECO's shift round
  (`flow/top_eco_shift.tcl`) against `flow/top_eco_session.tcl`. Folding
  it changes the ECO's inputs, so it waits for the next top rebuild. (The
  two hold stages' ends were folded at `b43e2e8`; a rebuild from the ECO
  gave the same DEF and netlist, byte for byte.)

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, both benches with their mutants through
`signoff`, the partition through placement with its floorplan checks, the
early sign-off of both levels and the project's own checks. On a clean
checkout of `de71507` with an empty build folder it took 51 minutes, 47 of
them in the two benches' sign-off runs and 46 in the top's mutants check,
which repeats the top bench's runs for each mutant. Other targets:

| Target | What it does |
|---|---|
| `make ldpc_dec-synth` ... `ldpc_dec-place` | partition stages, each saving a database under `build/ldpc_dec/STAGE/` |
| `make henan_rx-synth` ... `henan_rx-place` | top-level stages on the partition's views |
| `make ldpc_dec-views` | the partition's LEF and one Liberty view per corner, from its placed database unless `ABSTRACT_STAGE` names another stage (`make ldpc_dec-handoff` writes them from the final one, which the routed top needs) |
| `make ldpc_dec-route`, `ldpc_dec-eco`, `ldpc_dec-final` | partition routing, the post-route ECO in up to `ECO_ROUNDS` rounds, fill and GDS (the port diodes are placed at placement) |
| `make ldpc_dec-handoff` | the partition's hand-off views: GDS, LEF, one Liberty view per corner, netlist, SPEF, SDC |
| `make henan_rx-cts` ... `henan_rx-gds` | top clock tree, routing, ECO (`henan_rx-eco`), shift-mode hold on a fresh extraction (`henan_rx-shift-hold`), output-port hold against the partitions' flops (`henan_rx-port-hold`), load repair (`henan_rx-loads`), partition-edge diodes (`henan_rx-antenna`), finishing and GDS on the partition's views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the project's own checks (hours; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a rebuild |
| `make checks`, `make checks-reject` | the project's own checks, and each on its bad input |
| `make handoff`, `make handoff-check` | hand-off views of both levels for chip integration (GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC per mode) under `build/handoff/`, and their read-back in fresh sessions |
| `make exceptions` | every timing exception of each level and mode with the endpoints it covers (`build/reports/`) |
| `make clock-latency` | the partition's mean, earliest and latest clock arrival over its register and SRAM clock pins at each corner, from its final database and sign-off's SPEF (`build/reports/`) |
| `make cell-kinds`, `make ir-map` | cell count and area by kind at each final database against the synthesized netlist (`build/reports/`), and the top's voltage map at full load from sign-off's drop analysis (`runs/henan_rx-ir.png`) |

A stage runs again when the content of its inputs changes. `build/` may be a
link to a cache folder.

Tools the project needs: the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with NumPy and pytest,
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `ldpc_dec/` partition, `top/` top level |
| `tb/` | benches, SRAM simulation models with fault masks, `pending` (the open items) |
| `model/` | Python reference model, its tests and the case generators |
| `tests/cases/` | generated bench cases and bad inputs of the own checks |
| `constraints/` | one SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration per level and the locked limits |
| `designs/` | design files that `signoff` reads |
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records, layout pictures |
