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

![Routed top level (henan_rx-final-8): four partitions around the spine, the sample SRAMs in the spine's west half](runs/henan_rx-route.png)

**Partition signed off; top not signed off.** RTL is frozen at `28fb2b0`,
with four listed changes since (see the specification, section "RTL
freeze"). Both levels were rebuilt by make from a clean checkout of commit
`6ad66f9`; make kept the partition's stages up to routing, whose inputs had
not changed, from the earlier pass (`runs/closure-2.rst`).

- `ldpc_dec-final-6`: **SIGNOFF PASS**, 29 checks passed (setup +0.507 ns,
  hold +0.051 ns, 64.96 mW with the decoder iterating, gate-level
  simulation 22 of 22). Its routed picture, `runs/ldpc_dec-route.png`, is
  shown in the integration notes.
- `henan_rx-final-8`, on those views: **SIGNOFF FAIL** on one item, 28
  checks passed. Crossings fails `reset/jtag_trst_n`: scan stitching put
  the lockup latch ahead of `jtag_tdo` right after the TAP reset
  synchronizer's first stage. Slack (setup +0.413 ns, hold +0.036 ns),
  clocks, electrical, DRC, LVS, IR, power, mutants, levels and gate-level
  simulation (24 of 24) pass. The placement stage now keeps each
  synchronizer's stages together in their chain (`dfaee78`); the top has
  not been rebuilt with it.

Release 1.0 is not signed off. The project's own checks on this build pass
except the skew check at the fast corner (0.136 ns against 0.10 ns, see
Status). `tb/pending` lists every open item with its figure and cause.
Figures name their run and commit.

## Targets and results

Figures are from the runs named, at the slow corner (1.08 V, 125 C) with 5%
derates and 0.29 ns setup uncertainty. Sign-off figures come from the
`signoff` command on the final databases of the commits named; the runs are
listed in `runs/runs.csv` with their records in `runs/`, and sign-off's own
figures are recorded in `runs/signoff.csv`.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Clock | 102.4 MHz (9.766 ns) | all flows, benches and sign-off at 9.766 ns | |
| Partition setup | no violation | +0.507 ns (SIGNOFF PASS) | whole `signoff run` on `ldpc_dec-final-6` (6ad66f9) |
| Partition hold | no violation, 50 ps uncertainty | +0.051 ns | same |
| Partition port-register skew | within 0.5 ns of the mean | 0.499 ns slow (`bist_addr_q[3]` 0.50 ns early), 0 of 204 over | same |
| Partition capacitance, slew, fanout | Liberty limits | electrical passed, 28 of 28 items | same |
| Partition DRC, LVS, antennas | none | none | same |
| Partition static IR drop | 0.6% (the specification's share of 2% at 1.25 x full load) | 0.223% on VSS (2.67 mV), 0.059% on VDD, with the decoder iterating | same |
| Partition power, decoder iterating | (a part of full load) | 64.96 mW at the typical corner | same |
| Idle and one-satellite power | at most 15% and 40% of full load (standard cells) | idle 7.5% and one satellite 29.4% of the 161.64 mW full load (partitions counted idle or busy by their own runs, so their share is an estimate) | `make check-power-figures` on `henan_rx-final-8` and `ldpc_dec-final-6` (`runs/closure-2.rst`) |
| Codeword at 10 iterations, loading hidden | at most 8,500 cycles | 8,160 cycles (`FIGURE codeword_cycles`) | partition bench `workload` |
| Write-back after read | at most 16 cycles, no stall | 14 cycles, RTL assertion in every run | partition bench, all runs |
| Partition utilization | 56% | outline at 56% of the frozen netlist; 58.3% placed, 70.7% routed with clock tree and hold buffers | `ldpc_dec-place-7`, `ldpc_dec-final-6` |
| Partition shape | 1.6:1 | 1,403.52 x 876.96 um die (1.600:1) | `make check-region-util` |
| Channels between partitions | at most 30 um | 29.76 um | `make check-region-util` |
| Flops behind clock gates | at least 90% | 98.1% of 17,681 (synthesized netlists of this build) | `make check-gated-flops` |
| Cells | about 72,000 | 56,813 logic cells (top 17,821, partition 9,748 x 4) | sign-off's `synth_cells` on `henan_rx-final-8` and `ldpc_dec-final-6` |
| Partition coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | CI, `signoff --only coverage` |
| Top coverage | 90% of lines and branches | 98.7% of lines, 96.8% of branches (both levels' RTL) | CI, `signoff --only coverage` |
| Top setup and hold | no violation | setup +0.413 ns, hold +0.036 ns, every mode and corner (slack 60 of 60 items); on `henan_rx-final-7` setup -0.164 ns in shift | whole `signoff run` on `henan_rx-final-8` (6ad66f9), FAIL on crossings alone |
| Top capacitance, slew, fanout, port buffers | Liberty limits, a buffer at every digital port | electrical passed, 28 of 28 items | same |
| Top routing | no overflow before detailed routing, no markers, no antennas | no overflow; no markers and no antenna nets; sign-off's antenna, grid, parasitics, routing and structure checks passed | `henan_rx-route-5`, `henan_rx-eco-6`, same run |
| Top DRC and LVS | none | none; LVS passed | same |
| Top static IR drop | 1.0% (the specification's share of 2% at 1.25 x full load) | 10.1 mV on VDD (0.84%) and 10.4 mV on VSS (0.86%), 281.0 mW with each partition at 64.96 mW; the earlier 0.234% counted the partitions at 0 mW (`runs/ir-1.rst`) | same |
| Top port-register skew | within 0.5 ns of the mean (with macros) | clk 0.188 ns, apb_pclk 0.496 ns (bound 0.6), jtag_tck 0.292 ns (bound 1.5), slow corner; 0.832 ns on `henan_rx-final-7` | same |
| Top clock-domain crossings | sign-off's crossings rules | 15 of 16 items pass; `reset/jtag_trst_n` fails: the TAP reset synchronizer's first stage also feeds the lockup latch ahead of `jtag_tdo` (listed; placement fix `dfaee78` not yet built) | same |
| Flat timing across the hierarchy | no violation | passes in three modes at both corners: worst setup +0.158 ns, worst hold +0.002 ns (shift, fast); boundaries setup +2.344 ns, hold +0.564 / +0.084 ns slow / fast | `make check-flat-timing` on `henan_rx-final-8` (`runs/closure-2.rst`) |
| Skew across the hierarchy | within the check's 0.10 ns of mean skew | slow passes (up to -0.091 ns); fast misses at the partition inputs, -0.121 to -0.136 ns (listed); -0.213 ns slow on `henan_rx-final-7`, +0.91 / -0.89 ns on `henan_rx-final-6` | `make check-skew` on `henan_rx-final-8` (`runs/closure-2.rst`) |
| Memory BIST | clean and faulty runs from an idle pool | passed on the final netlists of both levels, all 18 SRAMs | `make check-mbist-netlist` on `henan_rx-final-8` and `ldpc_dec-final-6` |
| Scan shift | every chain shifts | partition: 6 chains, 3,057 of 3,057 flops; top: 28 chains, 17,681 of 17,681 flops, chain 0 with a lockup latch ahead of the falling-edge flop `jtag_tdo` | `make check-scan-shift` on `ldpc_dec-final-6` and `henan_rx-final-8` |

Cell counts are the logic cells of the synthesized netlists, buffers and
tie cells aside. The partition came out at 9,629 cells against the plan's
14,000, so the whole design is below the planned 72,000. No logic was added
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
  22 on `ldpc_dec-final-6`).
- Top bench: 12 runs pass, the pool run among them (bursts lost under long
  backpressure on `m_axis`, with an RTL assertion in every run that a word
  offered to a draining decoder is taken at once). Gate-level simulation of
  the top passes from all four starts on both netlists (24 of 24 on
  `henan_rx-final-8`).
- The partition `ldpc_dec` signed off: SIGNOFF PASS on `ldpc_dec-final-6`
  (`6ad66f9`), built by make with the post-route ECO as a scripted stage,
  and its hand-off views (`make ldpc_dec-handoff`) (`runs/closure-2.rst`).
- The top built by make on those views through GDS, with the ECO's shift
  session (`henan_rx-final-8`); every sign-off check but crossings passes.
- Hand-off views of both levels (`make handoff`) and their read-back check
  (`make handoff-check`) on `ldpc_dec-final-6` and `henan_rx-final-8`: 22
  views read back in fresh sessions with no warning.
- Static IR drop and power at full load on both levels, with the partition's
  power window on the decoder iterating (`runs/ir-1.rst`; figures of this
  build in the table).
- Own checks on this build: flat timing in every mode at both corners,
  memory BIST on both final netlists, scan shift through all 28 chains of
  the top and the partition's six, the three power figures (idle 7.5% and
  one satellite 29.4% of full load), gated flops (98.1%), the four-state
  reset simulation, and region utilization, shapes and channels; each also
  fails on its bad input (`make checks-reject`).

Open (each with its figure and cause in `tb/pending`):
- Top crossings, `reset/jtag_trst_n` on `henan_rx-final-8`: the TAP reset
  synchronizer's first stage feeds the lockup latch ahead of `jtag_tdo`.
  The placement stage now keeps each synchronizer's stages together in
  their chain (`dfaee78`, tried on the placed database); the top has to be
  rebuilt from placement and signed off again.
- Skew across the hierarchy at the fast corner: the partitions' input
  registers capture 0.121 to 0.136 ns before the top's launch registers,
  against the check's 0.10 ns. The ECO balances at the slow corner with
  buffer chains that scale differently from the partitions' trees. The slow
  corner passes.
- The partition's port-register skew passes with 1.5 ps to spare (0.499 ns
  against 0.5, an early register).
- Release 1.0 and its `--release` runs wait for a top that signs off.
- The top bench's twelve runs take 245 s together against the 40 s aim.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, both benches with their mutants through
`signoff`, the partition through placement with its floorplan checks, the
early sign-off of both levels and the project's own checks. Other targets:

| Target | What it does |
|---|---|
| `make ldpc_dec-synth` ... `ldpc_dec-place` | partition stages, each saving a database under `build/ldpc_dec/STAGE/` |
| `make henan_rx-synth` ... `henan_rx-place` | top-level stages on the partition's views |
| `make ldpc_dec-views` | the partition's LEF and one Liberty view per corner, from its placed database unless `ABSTRACT_STAGE` names another stage (`make ldpc_dec-handoff` writes them from the final one, which the routed top needs) |
| `make ldpc_dec-route`, `ldpc_dec-eco`, `ldpc_dec-final` | partition routing, the post-route ECO in up to `ECO_ROUNDS` rounds, fill and GDS |
| `make ldpc_dec-handoff` | the partition's hand-off views: GDS, LEF, one Liberty view per corner, netlist, SPEF, SDC |
| `make henan_rx-cts` ... `henan_rx-gds` | top clock tree, routing, ECO (`henan_rx-eco`), finishing and GDS on the partition's views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the project's own checks (hours; outside CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a rebuild |
| `make checks`, `make checks-reject` | the project's own checks, and each on its bad input |
| `make handoff`, `make handoff-check` | hand-off views of both levels for chip integration (GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC per mode) under `build/handoff/`, and their read-back in fresh sessions |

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
