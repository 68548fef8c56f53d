# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of release 2.0 (run t49 in [runs](runs/README.rst)) by unit, with the spare-cell
groups as white squares; `make pictures` draws it and the top's metal (`doc/images/gunnel_fec_metal.png`) again
from the final DEF and GDS.

## Status

The design is **not signed off**: the partition is, the top is not, because of its mutants alone. Release 2.0 has the
function, ports and registers of release 1.3, with 1.3's read-only error now in the RTL, and gates the clock of every
SRAM by its accesses: three clock gates in each partition and 18 at the top (plan: "Memory clock gates" in
`doc/flow.rst`; record: [runs/power_recovery](runs/power_recovery.rst)). Both levels are laid out afresh from the
RTL on the floorplans, pins, outlines and spare-cell plans of release 1.2. One
`make signoff SIGNOFF_ARGS=--record THREADS=4` from a fresh clone of commit c74ad5d, with an empty build folder,
rebuilt both levels in 54 minutes and gave:

- `fec_quad`: **SIGNOFF PASS** (28 checks) at 8.3 mW against the goal of 10.0 mW, and `signoff run --release` on
  the same build also gives SIGNOFF PASS (29 checks);
- `gunnel_fec`: **SIGNOFF OPEN** on the mutants alone, at 99.6 mW against the goal of 110.0 mW, with each
  partition counted at its own run's power; 25 of 30 mutants caught against 26 (control logic 19 of 20), the same
  survivors as in releases 1.2 and 1.3 and none in the new clock gates;
- the mutants stand in a 'tool:' row of `signoff/pending`: the command gives each survivor's proof 20 s of CPU, which
  the `patience` setting does not raise, so four of the five stay undecided. The own miters (`make mutant-proofs`)
  prove two of them change no output where read; the verification manual gives each. A release run allows nothing
  open, so `signoff run --release` was run on the partition alone;
- DRC: the deck of the sign-off command checks a sample of windows and found nothing in them: 36 of the partition's
  70 windows and 274 of the top's 1,369. The other windows were not checked. Markers of the rules that stock blocks
  also break are not judged, and the SRAMs are black boxes;
- the own checks: 24 pass in that run, among them the floorplan and spare checks, scan shift through all 20
  chains, four-state reset, SLVT share, port-register skew and the IR split, and each check on a bad input fails as
  it should; `make macro-clocks-quad` and `make macro-clocks-top` report each SRAM's clock;
- `make handoff` on the working build, whose final DEFs and netlists are those of that run byte for byte, wrote the
  hand-off views of both levels, and its constraint check passed 4 of 4 at 0.00 ps while its bad input failed.

The power figures rest on the kit's SRAM views, whose clock pins draw 1.345 pJ an edge whatever the chip enable
holds, and are estimates: a real SRAM draws most of its clock energy only on an access, so gating its clock saves
less on silicon. Release 2.0 is commit dd31da0 in [runs/releases](runs/releases.rst), with the build inputs of
commit c74ad5d; releases 1.2 and 1.3 stay buildable from their commits. Every figure below comes from runs q19 and t49. Commit
d4194b9, after the release, has the scan scripts share their procedures and drops a flow step that no longer acts
(taking free-running SRAM clock pins off the net during the tree); on the working build both levels' final DEFs and
netlists came out byte for byte those of q19 and t49, and no clean sign-off run was made of it.

| Target (specification) | Release 2.0 (q19, t49) |
|---|---|
| 1.0 GHz, partition, sign-off | setup +9.3 ps, hold +9.3 ps (both modes, every corner) |
| 1.0 GHz, top, sign-off | setup +29.7 ps, hold +9.7 ps (both modes, every corner) |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup +19.4 ps (func, SS), hold +9.4 ps (both modes, FF) |
| scan enable at the shift period | flat setup +3,667.5 ps (SS); into each partition through its views, at the top's sign-off |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) |
| power on the full-load workload, partition at most 10.0 mW | 8.3 mW (15.9 in release 1.3) |
| power on the full-load workload, block with its partitions at most 110.0 mW | 99.6 mW (172.4 in release 1.3) |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.23%, 0.49%, 0.72% (own IR split) |
| SLVT at most 35% of cells | 0% partition (14,204 cells), 0% top (28,406 cells, clock tree stage) |
| skew at the port registers, at most 30 ps | partition 4.2 ps, top 9.5 ps `clk`, 9.2 ps `hclk` (sign-off, SS); groups across the partitions 23.5 ps at SS, 27.4 ps at FF (own check) |
| spare cells, at least 1% of each level's cells, each kind within 40 um | partition 144, largest gap 30.1 um; top 1,225, spare flops `clk` 55 and `hclk` 18, gaps 27.0 and 28.1 um |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 60.0% after routing |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um |
| partition size (plan 22,000 cells) | 12,869 after synthesis, 14,597 placed |
| top own logic (plan 16,000 cells) | 21,906 after synthesis, 29,955 placed |
| testbench | every run passes on the RTL and on both levels' netlists; coverage passes at every level; the top's 8 planted faults fail runs |
| mutants (26 of 30, control 14 of 20) | partition 27 and 17; top 25 and 19 (open) |
| scan shift through every chain | 20 chains, 22,016 scan flops, no mismatch |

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
| `make eco-final`, `make metal-final` | a functional or a metal-only ECO on the routed top, while `eco/` holds its patches (none in release 2.0; see the flow manual) |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone constraints by mode of the partition and of the top for chip integration, with a manifest |
| `make handoff-sdc-check`, `make handoff-sdc-bad` | the hand-off set timed afresh with its own constraints against the project's, and the check failing on a changed budget |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on the partition and the top, the own checks and the memory clock reports; fails unless every level gives SIGNOFF PASS and the own checks pass |
| `make own-checks` | floorplan and spare checks, scan shift, four-state reset, Vt share, port-register skew and cells that drive nothing at both levels, the IR split across the levels, and the proofs of the top's surviving mutants |
| `make macro-clocks-quad`, `make macro-clocks-top` | each SRAM's clock insertion delay against the registers, the slack at its pins and its clock gate's enable setup, at SS and FF |
| `make pictures` | the layout pictures in `doc/images` |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
