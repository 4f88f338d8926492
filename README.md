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

![Placed top level: four partitions around the spine, sample SRAMs in the spine's west half](runs/henan_rx-place.png)

The block is **not signed off**. The trial netlist is complete: every unit
is at full size, both levels are placed on their designed floorplans with
positive slack at the slow corner, and both benches pass against the model.
Clock trees, routing, GDS and the full sign-off runs are in progress (see
Status).

## Targets and results

Figures are from the runs named, at the slow corner (1.08 V, 125 C) with
5% derates and 0.29 ns setup uncertainty; runs are listed in
`runs/runs.csv` with their records in `runs/`. Timing before routing uses
estimated parasitics, and the top's figures rest on the partition's views
from its placed database, so they are estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Clock | 102.4 MHz (9.766 ns) | all flows and benches at 9.766 ns | |
| Partition setup WNS, placed | within 5% of the period (-0.49 ns) | +0.718 ns, TNS 0, no overflow | `ldpc_dec-place-5` (749fbc0) |
| Top setup WNS, placed | within 5% of the period (-0.49 ns) | +0.915 ns, TNS 0, no overflow, `LANES` = 2; with `LANES` = 3 about +1.91 ns at global route and +1.60 ns after the clock tree (estimate, run from a working tree) | `henan_rx-place-6` (433149f); `henan_rx-place-7`, `henan_rx-cts-1` |
| Codeword at 10 iterations, loading hidden | at most 8,500 cycles | 8,160 cycles (`FIGURE codeword_cycles`) | partition bench `workload` |
| Write-back after read | at most 16 cycles, no stall | 14 cycles, RTL assertion in every run | partition bench, all runs |
| Partition utilization | 56% | 57.7% placed (band 64.3%, columns 59.1% and 62.2%) | `ldpc_dec-place-5` |
| Partition shape | 1.6:1 | 1,386.72 x 869.40 um (1.595:1) | `ldpc_dec-place-5` |
| Channels between partitions | at most 30 um | 29.76 um | `henan_rx-place-6` |
| Flops behind clock gates | at least 90% | 98.0% of 17,042 (synthesized netlists, `LANES` = 2) | `make check-gated-flops` |
| Cells | about 72,000 | 56,507 logic cells at `LANES` = 3 (top 17,991, partition 9,629 x 4) | synthesis of 28fb2b0 |
| Idle and one-satellite power | at most 15% and 40% of full load | not measured yet | |
| Static IR drop | 1.0% top, 0.6% partition (2% at 1.25 x full load) | not measured yet | |
| Hold (also at the fast corner) | no violation, 50 ps uncertainty | top after its clock tree: +0.106 ns slow, +0.080 ns fast (estimate); not measured on a routed design | `henan_rx-cts-1` |

Cell counts are the logic cells of the synthesized netlists, buffers and
tie cells aside. The partition came out at 9,629 cells against the plan's
14,000, so the whole design is below the planned 72,000. No logic was added
to reach a size. `LANES` is 3 by the rule in the specification (section
"Hypothesis lanes"), which brings the design nearest 72,000 cells.

## Status

Closed:
- Specification (`doc/spec.rst`), port and register document
  (`doc/interface.rst`) and review table (`doc/design_review.rst`).
- Bit-exact Python model of the decoder and demodulator, with the acquisition
  reference and the output framing (`model/`); it generates the benches' cases
  into `tests/cases/`.
- RTL of every unit at full size (`rtl/`), with SRAMs, clock gates, clock
  multiplexers and synchronizers behind wrappers (`rtl/lib/`).
- Partition bench: 11 runs pass, 99.5% of lines and 99.2% of branches,
  mutants 30 of 30 and 19 of 20.
- Top bench: 11 runs pass (full load with four decoders iterating together
  and payloads at all four ring-word positions, idle, one satellite,
  alignments, BIST clean, faulty and aborted with backpressure, resets,
  reset crossing), mutants 26 of 30 and 15 of 20.
- Constraints for `func`, `shift` and `mbist` at both levels; both levels
  through synthesis, floorplan, power grid and placement with scan chains
  stitched (6 per partition, 28 at the top).

Open (each miss with its figure is listed in `signoff/pending` and
`tb/pending`):
- The top bench's eleven runs take 75 s together against the 40 s aim.
- Gate-level simulation at the top fails from random starts, because the
  decoders, simulated as RTL there, get no power-on reset (a `tool:` row in
  `tb/pending`; the four-state reset check `checks/xstate` stands in).
- Not covered by a run: a core reset cutting a packet on `m_axis`, bursts lost
  for lack of a free decoder, and early stop at the top.
- Detailed routing, GDS and the full `signoff run` at both levels. The
  partition has a clock tree and a global route without overflow; the top
  has a clock tree and its detailed route has not converged yet. Power
  figures, static IR drop and flat timing across the hierarchy are not
  measured.
- RTL freeze is not declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model's tests, both benches with their mutants through
`signoff`, the partition through placement with its floorplan checks, the
early sign-off of both levels and the project's own checks. Other targets:

| Target | What it does |
|---|---|
| `make ldpc_dec-synth` ... `ldpc_dec-place` | partition stages, each saving a database under `build/ldpc_dec/STAGE/` |
| `make henan_rx-synth` ... `henan_rx-place` | top-level stages on the partition's views |
| `make ldpc_dec-views` | the partition's LEF and one Liberty view per corner |
| `make checks`, `make checks-reject` | the project's own checks, and each on its bad input |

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
| `tb/` | benches, SRAM simulation models with fault masks, `pending` |
| `model/` | Python reference model, its tests and the case generators |
| `tests/cases/` | generated bench cases and bad inputs of the own checks |
| `constraints/` | one SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration per level, locked limits, `pending` |
| `designs/` | design files that `signoff` reads |
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records, layout pictures |
