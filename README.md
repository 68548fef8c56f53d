# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of release 2.4 (run t73 in [runs](runs/README.rst)) by unit, with the spare-cell
groups as white squares; `make pictures` draws it and the top's metal (`doc/images/gunnel_fec_metal.png`) again
from the final DEF and GDS.

## Status

Release 2.4 (build inputs 2a055ee) is **signed off**. It keeps release 2.3's RTL and partition layout and lays the top
out again with a mended spare-reach step: the flow keeps a spare group, and counts a register as served by a spare
flop, only within the 40 um gap less a 10 um margin for the cells' later moves, measured by the floorplan check's own
rule (record: [Spare reach at the top](runs/spare_reach.rst)). One `make signoff SIGNOFF_ARGS=--record THREADS=4`
from a fresh clone of 2a055ee with an empty build folder (runs q27 and t73) gave `fec_quad` **SIGNOFF PASS** (28
checks) and `gunnel_fec` **SIGNOFF PASS** (30 checks), and the own checks passed, 38 of 38, the top's floorplan check
on the placed and the final layout among them. The final DEFs and netlists equal those of the working build (t72) byte
for byte; `make handoff` and `make handoff-sdc-check` on that build passed 4 of 4 at 0.00 ps, and the bad input
failed. The figures below come from that run; later commits change documents and records only. The ingress port
group spreads 29.4 ps at SS, 0.6 ps inside its limit of 30. The top's draw of mutants leaves
`bank_slice.sv:331`, `settings_sync.sv:60` and `symbol_pacer.sv:48` and, in control logic, `constellation_restart.sv:59`
(the second and third proved where read by `make mutant-proofs`), and each survivor of either level that is neither
proved nor caught stands in `signoff/pending` with its runs; the verification manual's table of the top's survivors
is that of release 2.2's draw. The tools that run each
step are named in [Tools](tools/README.rst).

| Target (specification) | Release 2.4 (q27, t73) |
|---|---|
| 1.0 GHz, partition, sign-off | setup +4.2 ps, hold +6.3 ps (both modes, every corner) |
| 1.0 GHz, top, sign-off | setup +6.8 ps, hold +7.4 ps (both modes, every corner) |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +5.2 ps (func, SS), hold +8.9 ps (both modes, FF) |
| scan enable at the shift period | flat setup +3,671.3 ps (SS); into each partition through its views, at the top's sign-off |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) |
| power on the full-load workload, partition at most 7.5 mW | 6.5 mW |
| power on the full-load workload, block with its partitions at most 95.0 mW | 90.8 mW |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.18%, 0.53%, 0.71% (own IR split) |
| SLVT at most 35% of cells | 0% partition (12,822 cells), 0% top (27,574 cells, clock tree stage) |
| skew at the port registers, at most 30 ps | groups within 4.7 ps in the partition; across the partitions at SS the ingress 29.4 ps, the `clk` scan group 21.1 ps, AHB 25.1 ps; at FF every group within 14.7 ps (own check) |
| register groups behind clock gates | 3,191 of 4,055 registers in the partition (111 gates); at the top 232 gates and 5,672 registers, 986 of them free in the final netlist; the free ones are the specification's listed exceptions (864 and 986) |
| spare cells, at least 1% of each level's cells, each kind within 40 um | partition 144 (1.22%), largest gap 30.2 um; top 1,003 in 102 groups (4.18% placed, 3.58% final), largest gap 26.8 um, spare flops `clk` 55 and `hclk` 30, gaps 26.7 and 25.8 um; every group within 26.7 um of logic in the final layout |
| cells that drive nothing (spares, fillers, taps and ties aside) | none at either level |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 58.6% after routing |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um |
| partition size (plan 22,000 cells) | 11,258 after synthesis, 13,174 placed |
| top own logic (plan 16,000 cells) | 21,057 after synthesis, 29,542 placed |
| testbench | every run passes on the RTL and on both levels' netlists; coverage passes at every level; the top's planted faults fail runs |
| mutants (26 of 30, control 14 of 20) | partition 27 and 19; top 27 and 19 |
| scan shift through every chain | 24 chains (4 partition, 20 top), no mismatch |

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
