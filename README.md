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

![Routed top level (henan_rx-final-9): four partitions around the spine, the sample SRAMs in the spine's west half](runs/henan_rx-route.png)

**Both levels signed off; release 1.0.** RTL is frozen at `28fb2b0`, with
four listed changes since (see the specification, section "RTL freeze").
Every database that sign-off reads was built by make from the committed
scripts in a clean checkout (`runs/closure-2.rst`, `runs/closure-3.rst`).

- `ldpc_dec-final-6` (built at `6ad66f9`): **SIGNOFF PASS**, 29 checks
  passed, and **SIGNOFF PASS** again with `--release` (30 checks with the
  lock compared): setup +0.507 ns, hold +0.051 ns, 64.96 mW with the decoder
  iterating, gate-level simulation 22 of 22. Its routed picture is shown in
  the integration notes.
- `henan_rx-final-9` (built at `b541b2b`), on those views: **SIGNOFF
  PASS**, 30 checks passed, and **SIGNOFF PASS** with `--release` (31
  checks): setup +0.333 ns, hold +0.020 ns in every mode and corner,
  crossings 16 of 16, IR drop 0.86%, 280.9 mW at full load, gate-level
  simulation 24 of 24.

Release 1.0 is these two layouts. Their release runs ran from commits
`67207df` (partition) and `7f02534` (top), and no stage's input has changed
since `b541b2b`; later commits add records, documents, report generators
and one check. The project's own checks pass on this build: flat timing,
skew across the hierarchy at both corners, scan shift through every chain,
MBIST on both final netlists, the three power figures, gated flops, the
four-state reset simulation and region utilization. One check of our own
misses: a stricter copy of the kit's antenna deck finds 8 nets over the
limit in the top's GDS, outside what sign-off checks (see Status).
`tb/pending` lists it with the top bench's run time. Figures name their
run and commit.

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
| Partition static IR drop | 0.6% at full load (the partition's share of the specification's 2% at 1.25 x full load, which is 1.6% at full load) | 0.223% on VSS (2.67 mV), 0.059% on VDD, with the decoder iterating | same |
| Partition power, decoder iterating | (a part of full load) | 64.96 mW at the typical corner | same |
| Idle and one-satellite power | at most 15% and 40% of full load (standard cells) | idle 7.5% and one satellite 29.3% of the 161.54 mW full load (partitions counted idle or busy by their own runs, so their share is an estimate) | `make check-power-figures` on `henan_rx-final-9` and `ldpc_dec-final-6` (`runs/closure-3.rst`) |
| Codeword at 10 iterations, loading hidden | at most 8,500 cycles | 8,160 cycles (`FIGURE codeword_cycles`) | partition bench `workload` |
| Write-back after read | at most 16 cycles, no stall | 14 cycles, RTL assertion in every run | partition bench, all runs |
| Partition utilization | 56% | outline at 56% of the frozen netlist; 58.3% placed, 70.7% routed with clock tree and hold buffers | `ldpc_dec-place-7`, `ldpc_dec-final-6` |
| Partition shape | 1.6:1 | 1,403.52 x 876.96 um die (1.600:1) | `make check-region-util` |
| Channels between partitions | at most 30 um | 29.76 um | `make check-region-util` |
| Flops behind clock gates | at least 90% | 98.1% of 17,681 (synthesized netlists of this build) | `make check-gated-flops` |
| Cells | about 72,000 | 56,813 synthesized cells (top 17,821, partition 9,748 x 4); 90,412 standard cells placed and routed (top 28,524, partition 15,472 x 4), fill aside | sign-off's `synth_cells` and `make cell-kinds` on `henan_rx-final-9` and `ldpc_dec-final-6` |
| Partition coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | CI, `signoff --only coverage` |
| Top coverage | 90% of lines and branches | 98.9% of lines, 97.1% of branches (both levels' RTL) | whole `signoff run` on `henan_rx-final-9`; CI, `signoff --only coverage` |
| Top setup and hold | no violation | setup +0.333 ns, hold +0.020 ns (function, fast), every mode and corner (slack 60 of 60 items) | whole `signoff run` on `henan_rx-final-9` (b541b2b), SIGNOFF PASS (`runs/closure-3.rst`) |
| Top capacitance, slew, fanout, port buffers | Liberty limits, a buffer at every digital port | electrical passed, 28 of 28 items | same |
| Top routing | no overflow before detailed routing, no markers, no antennas | no overflow; no markers and no antenna nets; sign-off's antenna, grid, parasitics, routing and structure checks passed | `henan_rx-route-6`, `henan_rx-eco-7`, same run |
| Top DRC and LVS | none | none; LVS passed | same |
| Top static IR drop | 1.0% at full load (the top's share of the same 1.6%) | 10.0 mV on VDD (0.84%) and 10.3 mV on VSS (0.86%), worst in the spine at (1,993.9, 1,047.5) um, 280.9 mW with each partition at 64.96 mW (`runs/henan_rx-ir.png`); with the partition's drop added, 1.085% on VSS at full load, 1.36% at 1.25 x against 2% | same |
| Top port-register skew | within 0.5 ns of the mean (with macros) | clk 0.182 ns, apb_pclk 0.501 ns (bound 0.6), jtag_tck 0.292 ns (bound 1.5), slow corner; clock pin slew 98.9 ps (bound 150 ps, typical) | same |
| Top clock-domain crossings | sign-off's crossings rules | 16 of 16 items pass, each reset synchronizer's second stage following its first in its scan chain | same |
| Flat timing across the hierarchy | no violation | passes in three modes at both corners: worst setup +0.216 ns (function, slow), worst hold +0.027 ns (function, fast); boundaries setup +2.559 ns, hold +0.531 / +0.201 ns slow / fast | `make check-flat-timing` on `henan_rx-final-9` (`runs/closure-3.rst`) |
| Skew across the hierarchy | within the check's 0.10 ns of mean skew | passes at both corners: up to -0.058 ns slow and -0.057 ns fast (-0.136 ns fast on `henan_rx-final-8`, +0.91 / -0.89 ns on `henan_rx-final-6`); mean insertion 6.484 / 2.711 ns at the top, 6.489 to 6.509 / 2.710 to 2.716 ns in the partitions | `make check-skew` on `henan_rx-final-9` (`runs/closure-3.rst`) |
| Memory BIST | clean and faulty runs from an idle pool | passed on the final netlists of both levels, all 18 SRAMs | `make check-mbist-netlist` on `henan_rx-final-9` and `ldpc_dec-final-6` |
| Scan shift | every chain shifts | partition: 6 chains, 3,057 of 3,057 flops; top: 28 chains, 17,681 of 17,681 flops, chain 0 with a lockup latch ahead of the falling-edge flop `jtag_tdo` | `make check-scan-shift` on `ldpc_dec-final-6` and `henan_rx-final-9` |

Synthesized cell counts are every standard cell of the synthesized
netlists, macros aside (sign-off's `synth_cells`). The partition came out
at 9,748 cells against the plan's 14,000, so the whole design is below the
planned 72,000; the tree, repair buffers, diodes and tie cells bring the
routed design to 90,412 standard cells. No logic was added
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
  `henan_rx-final-9`).
- Both levels signed off, every database built by make with the post-route
  ECO as a scripted stage: SIGNOFF PASS on `ldpc_dec-final-6` (`6ad66f9`,
  `runs/closure-2.rst`) and on `henan_rx-final-9` (`b541b2b`,
  `runs/closure-3.rst`), each also with `--release`.
- Hand-off views of both levels (`make handoff`) and their read-back check
  (`make handoff-check`) on `ldpc_dec-final-6` and `henan_rx-final-9`: 22
  views read back in fresh sessions with no warning.
- Static IR drop and power at full load on both levels, with the partition's
  power window on the decoder iterating (`runs/ir-1.rst`; figures of this
  build in the table, the top's voltage map in `runs/henan_rx-ir.png`).
- Own checks on this build: flat timing in every mode at both corners, skew
  across the hierarchy at both corners, memory BIST on both final netlists,
  scan shift through all 28 chains of the top and the partition's six, the
  three power figures, gated flops (98.1%), the four-state reset
  simulation, region utilization, shapes and channels, and the stricter
  antenna check on the partition's GDS; each also fails on its bad input
  (`make checks-reject`).

Open:
- `make check-antenna-strict` runs a stricter copy of the kit's antenna
  deck, which gives no credit to a diode that only a higher metal joins, on
  both levels' GDS. It fails on the top's GDS, with 8
  nets over the ratio of 200 (up to 847.6, at gates inside `u_dec1` and
  `u_dec3` near their `llr_data` inputs, and at two hold cells on partition
  outputs). Sign-off's antenna and DRC checks pass the layout. The diodes
  that routing puts beside each partition pin join the net only above the
  pin, and the ECO's hold cells on partition outputs have none; diodes
  inside the partition beside each input's first gate, and beside each new
  gate that a partition drives, are not built yet (`tb/pending`,
  `runs/closure-3.rst`).
- The top bench's twelve runs take 178 to 245 s of CPU together, with the
  machine's load, against the 40 s that sign-off's bench guidance asks for
  (`tb/pending`).
- Margins that pass but are small: the partition's port-register skew
  (0.499 ns against 0.5, an early register) and the top's `apb_pclk`
  port-register skew (0.501 ns against 0.6) at the slow corner, and hold at
  the top's fast corner (+0.020 ns beyond the 0.05 ns uncertainty).
- The inner supply taps of each edge are reached only at the strap ends
  (see the integration notes, section "The inner taps"), which the chip's
  ring must allow for.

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
