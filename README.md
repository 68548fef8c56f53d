# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of the closing run (t36 in [runs](runs/README.rst)) by unit; `make pictures` draws it
and the top's metal (`doc/images/gunnel_fec_metal.png`) again from the final DEF and GDS.

## Status

The design is **not signed off**: the partition is, the top is not. Both levels are routed to GDS at 1.0 GHz with
all 29 macros. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit ca8e90e, with an empty build
folder, rebuilt both levels from the RTL and gave (runs q11 and t36, [runs/closing_signoff](runs/closing_signoff.rst)):

- `fec_quad`: **SIGNOFF PASS**, and `signoff run --release` on the same build also gives SIGNOFF PASS;
- `gunnel_fec`: **SIGNOFF OPEN**. Every check passes, in both modes and at every corner, LVS and IR drop included,
  except the mutants: 25 of 30 caught against 26 (control logic 19 of 20). Of the five survivors, four
  change no output (two proved where their output is read, two shown in simulation, one of them the clearing sweep
  of review finding F1) and one changes only a status read that the register map allows; the verification manual
  gives each.
  A release run allows nothing open, so `signoff run --release` on the top is not passed;
- DRC: the deck of the sign-off command checks a sample of windows, and found nothing in them: 36 of the partition's
  70 windows (q11) and 274 of the top's 1,369 (t36). The other windows were not checked. Markers of the 9 and 15
  rules that stock blocks also break (12,243 and 113,230) are not judged, and the SRAMs are black boxes;
- the own checks: all 10 pass (scan shift through all 20 chains, four-state reset at both levels, SLVT share and
  port-register skew at both levels, the IR split, and the proofs of three surviving mutants), and each of the 8
  checks on a bad input fails as it should.

Flat timing across both levels meets in both modes at SS and FF with the one partition constraint set in all four
places. The partition's port budgets were rebudgeted once from it ([runs/rebudget](runs/rebudget.rst)), after the
partitions' clocks were brought into line with a matched branch ([runs/top_clock_branch](runs/top_clock_branch.rst)).
The RTL was frozen at commit 280a6bf; the RTL changes since (traceback depth 64, the ingress issue limit that a
failing run at depth 32 asked for, one simulation-only form of the checks' guard) name their cause in their commit
messages. The open item stands in `signoff/pending` with its figure and cause.

Release 1.0 is commit 0fd7aaf. Its build inputs are those of commit ca8e90e, from which every figure below comes;
the commits between them change only documents, pictures, run records and the make targets of the pictures and of the
hand-off check's bad input. Releases are listed by commit in [runs/releases](runs/releases.rst); the repository
carries no tags. **Release 1.0 is not signed off**: the top's mutants are open at 25 of 30 (26 needed).

| Target (specification) | Measured | Run |
|---|---|---|
| 1.0 GHz, partition, sign-off | setup +7.2 ps, hold +9.0 ps (both modes, every corner) | q11 |
| 1.0 GHz, top, sign-off | setup +12.8 ps, hold +9.9 ps (both modes, every corner) | t36 |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +13.3 ps (func, SS), hold +9.2 ps (both modes, FF) | t36 |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s | bench, workload run |
| static IR drop, partition at most 1% | 0.31% | q11 |
| static IR drop, top at most 2% | 1.68%, with the partitions at 15.9 mW each | t36 |
| static IR drop, both levels at most 3% | 1.99% (0.31% and 1.68%) | q11, t36 |
| SLVT at most 35% of cells | 0% partition (14,312 cells), 0% top (26,065 cells), at the clock tree stage | q11, t36 |
| skew at the port registers, at most 30 ps | partition 4.6 ps, top 12.4 ps (sign-off); groups across the partitions 29.0 ps at SS, 27.3 ps at FF (own check) | q11, t36 |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 60.4% after routing | q11 |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um | t36 |
| partition size (plan 22,000 cells) | 12,867 after synthesis, 14,669 placed | q11 |
| top own logic (plan 16,000 cells) | 21,766 after synthesis, 27,185 placed | t36 |
| testbench | every run passes on the RTL and on both levels' netlists (12 at the top, 11 at the partition); coverage passes at both levels | q11, t36 |
| mutants (26 of 30, control 14 of 20) | partition 27 and 17; top 25 and 19 (open) | q11, t36 |
| scan shift through every chain | 20 chains, 21,831 scan flops, 18,429 bits compared, no mismatch | t36 |
| power on the full-load workload | partition 15.9 mW; top 172.2 mW with the partitions | q11, t36 |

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
| `make eco-final`, `make eco-flat-timing` | the counter clear of release 1.1 as an ECO on the routed top, in `build/eco/final`, and that top timed flat with the partitions in `build/eco/flat` |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone constraints by mode of the partition and of the release 1.1 top (the ECO) for chip integration, with a manifest |
| `make handoff-sdc-check`, `make handoff-sdc-bad` | the hand-off set timed afresh with its own constraints against the project's, and the check failing on a changed budget |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off command on the partition, on the top and on its ECO, and the own checks; fails unless every level gives SIGNOFF PASS and the own checks pass |
| `make own-checks` | scan shift, four-state reset, Vt share and port-register skew at both levels and on the ECO, the IR split across the levels with the top and with the ECO, and the proofs of the top's surviving mutants |
| `make pictures` | the layout pictures in `doc/images` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
