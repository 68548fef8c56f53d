# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of release 2.1 (run t56 in [runs](runs/README.rst)) by unit, with the spare-cell
groups as white squares; `make pictures` draws it and the top's metal (`doc/images/gunnel_fec_metal.png`) again
from the final DEF and GDS.

## Status

The design is **not signed off**: both levels give SIGNOFF PASS, but one of the project's own checks fails (the
top's four-state reset check, below). Release 2.1 has the function, ports, registers and budgets of release 2.0, but
for the partition's ingress budget, and puts every register group that holds its value in some cycles behind a clock
gate of its own, enabled by its load condition (rule: the specification, "Clocks, modes and resets"; plan: the implementation flow manual,
"Register clock gates"; record: [Clock gating](runs/clock_gating.rst)). Both levels are laid
out afresh from the RTL on the floorplans, pins, outlines and power grids of release 2.0, with spare groups only
within reach of logic. One `make signoff SIGNOFF_ARGS=--record THREADS=4` from a fresh clone of commit 5fbdb8a, with
an empty build folder, rebuilt both levels in 108 minutes and gave:

- `fec_quad`: **SIGNOFF PASS** (28 checks) at 6.5 mW against the goal of 7.5 mW, and `signoff run --release` on
  the same build also gives SIGNOFF PASS (29 checks);
- `gunnel_fec`: **SIGNOFF PASS** (30 checks) at 90.7 mW against the goal of 95.0 mW, with each partition counted
  at its own run's power; 26 of 30 mutants caught with 26 needed (control logic 19 of 20), the first time the top
  meets the bar, so the mutants' 'tool:' row of earlier releases is gone;
- the own checks: all pass but the top's four-state reset check (`make reset-xcheck-top`), which fails on a power-up
  window that release 2.0 had as well: with both resets released at their minimum lengths the core leaves reset
  before the AHB side's reset reaches its registers, and the settings copies, now behind their gate, load unknown
  values (design review, finding H15). It stands in `signoff/pending`; the integration notes give the
  reset order that avoids the window;
- surviving mutants: the partition's `clock_gate.sv:12` and `uncoded_bits.sv:97` and the top's `control_filter.sv:40`
  are caught by runs of testbench patches in `tests/bench_patches` (the testbench itself is locked); the top's control
  mutant `depuncture.sv:63`, a first-half clock gate enabled in every cycle of its channel, is neither proved harmless
  nor caught. All four stand in `signoff/pending`;
- DRC: the deck of the sign-off command checks a sample of windows and found nothing in them: 36 of the partition's
  70 windows and 274 of the top's 1,369. The other windows were not checked. Markers of the rules that stock blocks
  also break are not judged, and the SRAMs are black boxes;
- `make handoff` in the same clone wrote the hand-off views of both levels, and its constraint check passed 4 of 4 at 0.00 ps, while its bad input (a budget moved by 20 ps) failed.

The power figures rest on the kit's SRAM views and are estimates (see the record). Release 2.1 is commit 9bc0bf4 (its records)
in [Releases](runs/releases.rst), with the build inputs of commit 5fbdb8a; the commits between them add a testbench
patch and its mutant, and later commits change this README, the release list, the wording of the pending list's
reasons and the power breakdown script's structure (it prints the record's tables unchanged), none of them a build
input; release 2.0 stays buildable from its
commits (its build inputs, c74ad5d, were built again for the record's figures before, with the same power to the
last digit). Every figure below comes from runs q23 and t56. The tools that run each step, with their versions, are named in
[Tools](tools/README.rst).

| Target (specification) | Release 2.1 (q23, t56) |
|---|---|
| 1.0 GHz, partition, sign-off | setup +4.2 ps, hold +6.3 ps (both modes, every corner) |
| 1.0 GHz, top, sign-off | setup +6.2 ps, hold +10.4 ps (both modes, every corner) |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +17.6 ps (func, SS), hold +8.9 ps (both modes, FF) |
| scan enable at the shift period | flat setup +4,300.4 ps (SS); into each partition through its views, at the top's sign-off |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) |
| power on the full-load workload, partition at most 7.5 mW | 6.5 mW (8.3 in release 2.0) |
| power on the full-load workload, block with its partitions at most 95.0 mW | 90.7 mW (99.6 in release 2.0) |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.18%, 0.59%, 0.77% (own IR split) |
| SLVT at most 35% of cells | 0% partition (12,822 cells), 0% top (27,940 cells, clock tree stage) |
| skew at the port registers, at most 30 ps | groups within 3.1 ps in the partition; across the partitions 22.0 ps (`hclk` register port) and 20.6 ps (`clk` scan) at SS, 12.2 ps at FF (own check) |
| register groups behind clock gates | 3,191 of 4,055 registers in the partition (111 gates), 4,649 of 5,627 at the top (230 gates); the free ones are the specification's listed exceptions (864 and 978) |
| spare cells, at least 1% of each level's cells, each kind within 40 um | partition 144 (1.22%), largest gap 30.2 um; top 1,043 in 106 groups (4.28%), spare flops `clk` 59 and `hclk` 30, gaps 24.0 and 33.8 um |
| cells that drive nothing (spares, fillers, taps and ties aside) | none at either level |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 58.6% after routing |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um |
| partition size (plan 22,000 cells) | 11,258 after synthesis, 13,174 placed |
| top own logic (plan 16,000 cells) | 21,262 after synthesis, 29,881 placed |
| testbench | every run passes on the RTL and on both levels' netlists; coverage passes at every level; the top's 8 planted faults fail runs |
| mutants (26 of 30, control 14 of 20) | partition 27 and 19; top 26 and 19 |
| scan shift through every chain | 20 chains, no mismatch |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `quad/` (partition), `top/` (top), `macros/` (simulation models of the SRAM macros) |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model: Annex B encoder for stimulus and the decoder's expected output |
| `tests/` | `cases/` test inputs written by the model and the bad inputs of the own checks; `checks/` harnesses of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings by level and the Tcl hooks of every stage |
| `scripts/` | own checks, layout pictures and helpers of the Makefile |
| `signoff/` | sign-off configuration and limits of each level, and `pending` |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification and reference manual (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building

The tools the project needs are the OpenROAD flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with the ASAP7
platform, Verilator, Yosys, KLayout, Python 3 with NumPy, the tools named in `tools/README.rst`, and the sign-off
command `signoff`, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: testbench through sign-off, partition flow through placement, equivalence, early sign-off of both levels, floorplan checks |
| `make synth-quad`, `make synth-top` | netlists under `build/` |
| `make place-quad`, `make route-quad`, `make final-quad`, `make abstract-quad` | partition stages, GDS and abstract |
| `make place-top`, `make route-top`, `make final-top` | top stages from the partition's abstract |
| `make flat-timing` | both levels timed flat with their parasitics, failing on negative slack or a missing figure in any mode and corner |
| `make check-floorplan`, `make check-floorplan-top` | floorplan, grid-log and spare-cell checks of each placed level |
| `make eco-final`, `make metal-final` | a functional or a metal-only ECO on the routed top, while `eco/` holds its patches; they run at the build inputs of releases 1.1 (commit ba65184) and 1.3 (commit 3778ea6), and `eco/` is empty since release 2.0, so neither builds now (see the flow manual) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone constraints by mode of the partition and of the top for chip integration, with a manifest |
| `make handoff-sdc-check`, `make handoff-sdc-bad` | the hand-off set timed afresh with its own constraints against the project's, and the check failing on a changed budget |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on the partition and the top, the own checks and the memory and register clock reports; fails unless every level gives SIGNOFF PASS and the own checks pass |
| `make own-checks` | floorplan and spare checks, scan shift, four-state reset, Vt share, port-register skew, cells that drive nothing and the registers on the free clock at both levels, the IR split across the levels, the proofs of the top's surviving mutants, the verdict of flat timing and the unit checks of the settings and status crossings, each with its bad input |
| `make throughput` | the partition's sustained ingress at the ports, one and four channels at each constellation |
| `make macro-clocks-quad`, `make macro-clocks-top` | each SRAM's clock insertion delay against the registers, the slack at its pins and its clock gate's enable setup, at SS and FF |
| `make clock-gates-quad`, `make clock-gates-top` | each register clock gate's registers, their arrival against the free registers and the slack of its enable, at SS and FF |
| `make pictures` | the layout pictures in `doc/images` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
