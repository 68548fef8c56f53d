# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of release 1.2 (run t45 in [runs](runs/README.rst)) by unit, with the spare-cell
groups as white squares; `make pictures` draws it and the top's metal (`doc/images/gunnel_fec_metal.png`) again from
the final DEF and GDS.

## Status

The design is **not signed off**: the partition is, the top is not. Release 1.2 lays out both levels again from the
RTL that now holds the per-channel counter clear (COUNTER_CLEAR, see the interface manual), which release 1.1 had
delivered as a functional ECO. It adds spare cells at both levels for later metal-only fixes (floorplan manual,
"Spare cells"; [runs/spare_cells](runs/spare_cells.rst)), removes the grid's open crossings at the memories' pin ends,
and writes timing views that carry the scan enable's arcs. Both levels are routed to GDS at 1.0 GHz with all 29
macros. One `make signoff SIGNOFF_ARGS=--record THREADS=4` from a fresh clone of commit 5e91dc8, with an empty build
folder, rebuilt both levels from the committed files in 45 minutes and gave (runs q16 and t45):

- `fec_quad`: **SIGNOFF PASS** (28 checks), and `signoff run --release` on the same build also gives SIGNOFF PASS
  (29 checks);
- `gunnel_fec`: **SIGNOFF OPEN**, 29 checks pass, in both modes and at every corner, LVS, IR drop, the electrical
  checks and the three planted faults of the counter clear included, except the mutants: 25 of 30 caught against 26
  (control logic 19 of 20). They stay open in a 'tool:' row of `signoff/pending`: the command gives each survivor's
  proof 20 s of CPU, which the `patience` setting does not raise, so four of the five stay undecided. The own miters
  (`make mutant-proofs`) prove two of them change no output where read; the verification manual gives each. A release
  run allows nothing open, so `signoff run --release` was not run on the top;
- DRC: the deck of the sign-off command checks a sample of windows and found nothing in them: 36 of the partition's
  70 windows and 274 of the top's 1,369. The other windows were not checked. Markers of the 9 and 14 rules that stock
  blocks also break (12,454 and 112,992) are not judged, and the SRAMs are black boxes;
- the own checks: 22 pass in that run, among them the floorplan and spare-cell check of both levels (every kind of
  spare within 40 um, no PDN-0110 in the layout logs), scan shift through all 20 chains, four-state reset, SLVT share,
  port-register skew on the final layouts and the IR split, and each check on a bad input fails as it should;
- `make handoff` on that build wrote the hand-off views of both levels, and its constraint check passed 4 of 4 at
  0.00 ps while its bad input failed.

Release 1.2 is commit 0d214e9 in [runs/releases](runs/releases.rst), with the build inputs of commit 5e91dc8;
releases 1.0.1 and 1.1 stay buildable from their commit 0e75a6d. Every figure below comes from runs q16 and t45.

| Target (specification) | Release 1.2 (q16, t45) |
|---|---|
| 1.0 GHz, partition, sign-off | setup +2.6 ps, hold +7.9 ps (both modes, every corner) |
| 1.0 GHz, top, sign-off | setup +8.8 ps, hold +10.1 ps (both modes, every corner) |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +7.6 ps (func, SS), hold +8.6 ps (both modes, FF) |
| scan enable at the shift period | flat setup +4,255.9 ps (SS); into each partition through its views, at the top's sign-off |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.33%, 1.68%, 2.01% (own IR split) |
| SLVT at most 35% of cells | 0% partition (14,447 cells), 0% top (27,872 cells, clock tree stage) |
| skew at the port registers, at most 30 ps | partition 3.4 ps, top 11.6 ps `clk`, 9.7 ps `hclk` (sign-off, SS); groups across the partitions 27.8 ps at SS (own check) |
| spare cells, at least 1% of each level's cells, each kind within 40 um | partition 144 (1.07%), largest gap 30.5 um; top 1,204 (4.75%), 29.2 um |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 60.9% after routing |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um |
| partition size (plan 22,000 cells) | 12,867 after synthesis, 14,885 placed |
| top own logic (plan 16,000 cells) | 22,081 after synthesis, 28,902 placed |
| testbench | every run passes on the RTL and on both levels' netlists; coverage passes at both levels; 5 planted faults fail runs |
| mutants (26 of 30, control 14 of 20) | partition 27 and 17; top 25 and 19 (open) |
| scan shift through every chain | 20 chains, 21,995 scan flops, 18,765 bits compared, no mismatch |
| power on the full-load workload | partition 15.9 mW; top 172.4 mW with the partitions |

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
| `make flat-timing` | both levels timed flat with their parasitics |
| `make check-floorplan`, `make check-floorplan-top` | floorplan, grid-log and spare-cell checks of each placed level |
| `make eco-final`, `make eco-flat-timing` | a functional ECO on the routed top, while `eco/` holds its patches (none in release 1.2) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone constraints by mode of the partition and of the top for chip integration, with a manifest |
| `make handoff-sdc-check`, `make handoff-sdc-bad` | the hand-off set timed afresh with its own constraints against the project's, and the check failing on a changed budget |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on the partition and on the top, and the own checks; fails unless every level gives SIGNOFF PASS and the own checks pass |
| `make own-checks` | floorplan and spare checks, scan shift, four-state reset, Vt share and port-register skew at both levels, the IR split across the levels, and the proofs of the top's surviving mutants |
| `make pictures` | the layout pictures in `doc/images` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
