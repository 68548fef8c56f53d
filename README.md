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

The design is **not signed off**: the partition is, the top is not. Two releases stand: release 1.0.1, the top of
release 1.0 with its scan enable timed in the shift mode and its records corrected, and release 1.1, a functional ECO
on that routed top that adds the per-channel counter clear (COUNTER_CLEAR, see the interface manual). Both levels
are routed to GDS at 1.0 GHz with all 29 macros. One `make signoff SIGNOFF_ARGS=--record THREADS=4` from a clean
clone of commit ba65184, with an empty build folder, rebuilt the partition, the released top and the ECO on it from
the committed files and gave (runs q14, t39 and e3 in [runs](runs/README.rst); [runs/eco_counter_clear](runs/eco_counter_clear.rst)):

- `fec_quad`: **SIGNOFF PASS** (28 checks), and `signoff run --release` on the same build also gives SIGNOFF PASS
  (29 checks); `make handoff` on that build wrote the hand-off views, and its constraint check passed 4 of 4 at
  0.00 ps while its bad input failed;
- `gunnel_fec` (release 1.0.1): **SIGNOFF OPEN**, 29 checks pass, in both modes and at every corner, LVS, IR drop and
  the shift mode's crossings included, except the mutants: 25 of 30 caught against 26 (control logic 19 of 20);
- `gunnel_fec_eco` (release 1.1): **SIGNOFF OPEN**, 30 checks pass (frozen placement and tree against the released
  database, equivalence with the patched RTL, the three planted faults in the clear, the ECO's goals) except the
  mutants, with the same five survivors and none in the new logic;
- the mutants stay open in a 'tool:' row of `signoff/pending` at both tops: the command gives each survivor's proof
  20 s of CPU, which the `patience` setting does not raise, so four of the five stay undecided. The own miters
  (`make mutant-proofs`) prove two of them change no output where read; the verification manual gives each. A release
  run allows nothing open, so `signoff run --release` was not run on either top;
- DRC: the deck of the sign-off command checks a sample of windows, and found nothing in them: 36 of the partition's
  70 windows (q14) and 274 of the top's 1,369 (t39, and the same count in e3). The other windows were not checked.
  Markers of the 9 and 15 rules that stock blocks also break (12,243 at the partition, 113,230 and 115,178 at the two
  tops) are not judged, and the SRAMs are black boxes;
- the own checks: 23 pass in that run, among them scan shift through all 20 chains, four-state reset, SLVT share,
  port-register skew and the IR split at both tops, and each check on a bad input fails as it should.

The scan enable is timed at the shift period in the shift mode at both levels and flat
([runs/scan_enable_timing](runs/scan_enable_timing.rst)). The partition's port budgets were rebudgeted once from flat
timing ([runs/rebudget](runs/rebudget.rst)). The open items stand in `signoff/pending` with their figures and causes.

Releases 1.0.1 and 1.1 are commit 0e75a6d, with the build inputs of commit ba65184; releases are named by commit in
[runs/releases](runs/releases.rst), and the repository carries no tags. Every figure below
comes from the build inputs of commit ba65184 (runs q14, t39, e3). **Neither release is signed off**: the top's
mutants are open at 25 of 30 (26 needed) in both.

| Target (specification) | Release 1.0.1 (q14, t39) | Release 1.1, ECO'd top (e3) |
|---|---|---|
| 1.0 GHz, partition, sign-off | setup +7.2 ps, hold +9.0 ps (both modes, every corner) | the same partition |
| 1.0 GHz, top, sign-off | setup +12.8 ps, hold +9.9 ps (both modes, every corner) | setup +11.1 ps, hold +9.9 ps |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +13.3 ps (func, SS), hold +9.2 ps (both modes, FF) | setup +11.6 ps, hold +9.2 ps |
| scan enable at the shift period, flat | setup +3,753.6 ps (SS), hold +9.2 ps (FF, whole shift mode) | setup +3,746.7 ps, hold +9.2 ps |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) | 387.7 Msym/s |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.31%, 1.68%, 1.99% (own IR split) | 1.99% both levels (own IR split) |
| SLVT at most 35% of cells | 0% partition (14,312 cells), 0% top (26,065 cells, clock tree stage) | 0% of 27,796 |
| skew at the port registers, at most 30 ps | partition 4.6 ps, top 12.4 ps (sign-off); groups across the partitions 29.0 ps at SS (own check) | top 12.5 ps `clk`, 9.5 ps `hclk` (sign-off); 29.0 ps (own check) |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 60.4% after routing | the same partition |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um | unchanged (frozen check) |
| partition size (plan 22,000 cells) | 12,867 after synthesis, 14,669 placed | the same partition |
| top own logic (plan 16,000 cells) | 21,766 after synthesis, 27,185 placed | 22,081 after synthesis, 27,796 placed |
| ECO goals | | cells added 1,445 (at most 1,600), removed 834 (850), moved 0 (0), nets rerouted 4,371 (5,000) |
| testbench | every run passes on the RTL and on both levels' netlists; coverage passes at both levels | every run passes on the patched RTL and the ECO netlist; 3 planted faults fail runs |
| mutants (26 of 30, control 14 of 20) | partition 27 and 17; top 25 and 19 (open) | 25 and 19 (open) |
| scan shift through every chain | 20 chains, 21,831 scan flops, 18,429 bits compared, no mismatch | 20 chains, 21,847 scan flops, 18,733 bits compared, no mismatch |
| power on the full-load workload | partition 15.9 mW; top 172.2 mW with the partitions | 172.2 mW |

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
