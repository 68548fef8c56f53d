# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of release 1.2 (run t45 in [runs](runs/README.rst), rebuilt byte for byte as t46)
by unit, with the spare-cell groups as white squares; `make pictures` draws it and the top's metal
(`doc/images/gunnel_fec_metal.png`) again from the final DEF and GDS. The wiring that the fix of release 1.3 changed
is drawn over the cells around its spare group in `doc/images/gunnel_fec_metal_fix.png` (`make metal-picture`, run
m1).

## Status

The design is **not signed off**: the partition is, the top and its fix are not. Release 1.3 is a metal-only fix on
the routed top of release 1.2: a word write of a read-only register now answers ERROR in the two cycles of an unmapped
address, and nothing is written (interface manual, "Register port"). Seven spare gates of one group take the new
logic and 17 nets are routed again on M2 and M3; every cell of release 1.2 keeps its master, place and orientation,
and every layer from V3 up is unchanged, so the revision needs the masks M1, V1, M2, V2 and M3 (plan:
`doc/metal_fix.rst`; record: [runs/metal_fix](runs/metal_fix.rst)). The RTL and scripts of release 1.2 stay as they
are; the change to the RTL and to the testbench is a patch in `eco/` that make applies to copies, and
`eco/metal_fix.tcl` describes the fix that `flow/scripts/metal_eco.tcl` makes on the routed top. One
`make signoff SIGNOFF_ARGS=--record THREADS=4` from a fresh clone of commit 3778ea6, with an empty build folder,
rebuilt release 1.2's layouts byte for byte from the committed files (runs q17 and t46) and the fix on them (run m1),
in 79 minutes, and gave:

- `fec_quad`: **SIGNOFF PASS** (28 checks), and `signoff run --release` on the same build also gives SIGNOFF PASS (29 checks);
- `gunnel_fec` (release 1.2's top): **SIGNOFF OPEN** on the mutants alone, 25 of 30 caught against 26 (control logic
  19 of 20), as in t45;
- `gunnel_fec_metal` (the fix): **SIGNOFF OPEN**, 30 checks pass, among them frozen (no change to the
  ports, pins, outline, clock tree, placement, base layers or any layer from V3 up), the goals (no cell added,
  removed, moved or resized, 17 nets rerouted), equivalence of the fixed netlist with the patched RTL, LVS, IR drop
  and the eight planted faults, three of them in the change; the mutants stay open as at the top, 25 of 30, with the
  same survivors;
- the mutants of both tops stand in 'tool:' rows of `signoff/pending`: the command gives each survivor's proof 20 s of
  CPU, which the `patience` setting does not raise, so four of the five stay undecided. The own miters
  (`make mutant-proofs`) prove two of them change no output where read; the verification manual gives each. A release
  run allows nothing open, so `signoff run --release` was run on the partition alone;
- DRC: the deck of the sign-off command checks a sample of windows and found nothing in them: 36 of the partition's 70 windows and 274 of the top's 1,369, for the top of release 1.2 and for the fix alike. The other
  windows were not checked. Markers of the rules that stock blocks also break are not judged, and the SRAMs are black
  boxes;
- the own checks: 32 pass in that run, among them the floorplan check of the fixed top (the seven spares in use
  are those of `eco/spares_used.txt`, spare flops counted by clock), each stage of the fix against the spare budget
  (worst 85.2 ps at SS against 100 ps), scan shift, four-state reset on the patched RTL, SLVT share, port-register
  skew and the IR split of the fix, and each check on a bad input fails as it should;
- `make handoff` on that build wrote the hand-off views of the fixed top with the partition of release 1.2, and its
  constraint check passed 4 of 4 at 0.00 ps while its bad input failed.

Release 1.3 is commit a05e5ad in [runs/releases](runs/releases.rst), with the build inputs of commit 3778ea6;
release 1.2 stays buildable from its commits 0d214e9 and 5e91dc8. Every figure below comes from runs q17, t46 and m1.
Commit 6794798, after the release, has make write the ECO's design description and retarget the top's planted faults
instead of keeping copies; on it the fix's lock, design, bench and faults checks, the reset checks and the patched
netlist were checked again on the working build, and no clean run was made.

| Target (specification) | Release 1.3 (q17, m1; t46 where the top of release 1.2 is meant) |
|---|---|
| 1.0 GHz, partition, sign-off | setup +2.6 ps, hold +7.9 ps (both modes, every corner) |
| 1.0 GHz, top, sign-off | setup +8.8 ps, hold +10.1 ps (both modes, every corner), the fix and t46 alike |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +7.6 ps (func, SS), hold +8.6 ps (both modes, FF), the fix and t46 alike |
| scan enable at the shift period | flat setup +4,255.9 ps (SS); into each partition through its views, at the top's sign-off |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.33%, 1.68%, 2.01% (own IR split) |
| SLVT at most 35% of cells | 0% partition (14,447 cells), 0% top (27,872 cells, clock tree stage) |
| skew at the port registers, at most 30 ps | partition 3.4 ps, top 11.6 ps `clk`, 9.7 ps `hclk` (sign-off, SS); groups across the partitions 27.8 ps at SS (own check) |
| spare cells, at least 1% of each level's cells, each kind within 40 um | partition 144 (1.07%), largest gap 30.5 um; top 1,204 (4.75%), 29.2 um (spare flops: `clk` 43, `hclk` 9, 29.2 um); the fix takes 7 |
| metal-only fix: each stage within 100 ps at SS | worst stage 85.2 ps (XNOR2); the changed load keeps +986.9 ps of setup at SS and +79.0 ps of hold at FF |
| metal-only fix: cells added, removed, moved, resized; layers held | 0, 0, 0, 0; 17 nets rerouted; every layer from V3 up unchanged, masks M1, V1, M2, V2, M3 |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 60.9% after routing |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um |
| partition size (plan 22,000 cells) | 12,867 after synthesis, 14,885 placed |
| top own logic (plan 16,000 cells) | 22,081 after synthesis, 28,902 placed |
| testbench | every run passes on the RTL and on both levels' netlists, and the patched bench on the patched RTL and the fix's netlist; coverage passes at every level; the top's 5 planted faults and the fix's 8 fail runs |
| mutants (26 of 30, control 14 of 20) | partition 27 and 17; top 25 and 19 (open); fix 25 and 19 (open) |
| scan shift through every chain | 20 chains, 21,995 scan flops, 18,765 bits compared, no mismatch |
| power on the full-load workload | partition 15.9 mW; top 172.4 mW with the partitions, the fix and t46 alike |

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
| `eco/` | the change of release 1.3 as patches of the RTL and testbench, its metal-only fix (`metal_fix.tcl`), the spares it takes and its planted faults |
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
| `make metal-final`, `make metal-flat-timing`, `make metal-connections` | the metal-only fix of release 1.3 on the routed top (`eco/metal_fix.tcl`), timed flat, and each of its stages against the spare budget |
| `make eco-final`, `make eco-flat-timing` | a functional ECO on the routed top, while `eco/` holds one without a metal-only fix |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone constraints by mode of the partition and of the fixed top for chip integration, with a manifest |
| `make handoff-sdc-check`, `make handoff-sdc-bad` | the hand-off set timed afresh with its own constraints against the project's, and the check failing on a changed budget |
| `make signoff` | both levels from a clean checkout to GDS and the fix on them, then the sign-off command on the partition, the top and the fix, and the own checks; fails unless every level gives SIGNOFF PASS and the own checks pass |
| `make own-checks` | floorplan and spare checks, scan shift, four-state reset, Vt share and port-register skew at both levels and on the fix, the fix's stages, the IR split across the levels, and the proofs of the top's surviving mutants |
| `make pictures` | the layout pictures in `doc/images` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
