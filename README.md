# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Routed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_routed.png)

The picture shows the routed top of release 2.2 (run t66 in [runs](runs/README.rst)) by unit, with the spare-cell
groups as white squares; `make pictures` draws it and the top's metal (`doc/images/gunnel_fec_metal.png`) again
from the final DEF and GDS.

## Status

The design is **not signed off**. Release 2.2 has the ports, registers and budgets of release 2.1 and mends four
faults of its function and checks (record: [Restarts and resets](runs/restarts_and_resets.rst)): a constellation change
of an enabled channel now restarts its deinterleaver bank and MPEG sync; after a core reset the core asks for its
settings and only the answer opens `in_ready`, so no reset ends in a hang and settings written during a reset are in
the first load; the bank-write check no longer fires after a legal short core reset; and flat timing fails on negative
slack or a missing figure and is one of the own checks. Only the top's RTL changed, so the partition is release 2.1's
layout, rebuilt byte for byte; the top was laid out again, with its ingress nets on M6 and M7, the partition's skew
bound on its tree and a repair on the routed database. One `make signoff SIGNOFF_ARGS=--record THREADS=4` from a
fresh clone of commit 1b53877, with an empty build folder, rebuilt both levels in 136 minutes and gave:

- `fec_quad`: **SIGNOFF PASS** (28 checks) at 6.5 mW against 7.5 mW, as in release 2.1 (run q25);
- `gunnel_fec`: **SIGNOFF FAIL on the mutants alone** (29 checks pass): 25 of 30 mutants caught with 26 needed (control logic 19 of 20), at 90.9 mW against 95.0 mW, setup +9.2 ps and hold +10.4 ps; the miss was listed in `signoff/pending` after the run (commit d7946c9), under which CI's run of that commit reads the mutants as open; the levels were not signed off again;
- flat timing, now with a verdict: hold +8.9 ps at FF in both modes and shift setup +4,325.4 ps, but function setup at SS misses by 0.8 ps, from the ingress into `u_quad3` (listed), so flat timing does not meet in every mode;
- the own checks: 35 of 39 pass, every bad input among them failing as it should; the four that fail are listed below;
- misses listed in `signoff/pending`: the top's mutants (25 of 30 with 26 needed; the two new survivors,
  `symbol_packer.sv:46` and the control mutant `constellation_restart.sv:59`, have no test yet); the top's
  port-register skew on the scan group (35.0 ps against 30, since the partitions land about 10 ps later at
  extraction than the placement estimate had them, and moving them earlier costs the ingress its setup); the status
  transfer's unit check, on a core reset of two `hclk` cycles that leaves an acknowledge in flight (design review,
  finding J5; the integration notes ask for six `hclk` cycles where exact counters matter); and the top's four-state
  reset check, on the power-up window of finding H15, which the integration notes' reset order avoids;
- DRC: the deck of the sign-off command checks a sample of windows and found nothing in them: 36 of the partition's
  70 windows and 274 of 1,369 of the top's. The other windows were not checked. Markers of the rules that stock blocks
  also break are not judged, and the SRAMs are black boxes;
- `make handoff` in the working build of the same build inputs, whose final DEFs and netlists equal the clean run's byte for byte, wrote the hand-off views of both levels, and its constraint check passed 4 of 4 at 0.00 ps, while its bad input (a budget moved by 20 ps) failed.

The power figures rest on the kit's SRAM views and are estimates. Release 2.2 is commit 204fe59 (its records; the later commits change only this README, the release list, the tools' README and the make macro of the crossing checks, whose targets run the same commands with the same results on the working build) in
[Releases](runs/releases.rst), with the build inputs of commit 1b53877; the partition's `signoff run --release`
was not run for release 2.2 (its layout is release 2.1's, whose release run passed). Local CI from a fresh clone of commit d7946c9 with an empty HOME passed (7 steps, 39 minutes). Every figure below comes from
runs q25 and t66. The tools that run each step, with their versions, are named in [Tools](tools/README.rst).

| Target (specification) | Release 2.2 (q25, t66) |
|---|---|
| 1.0 GHz, partition, sign-off | setup +4.2 ps, hold +6.3 ps (both modes, every corner) |
| 1.0 GHz, top, sign-off | setup +9.2 ps, hold +10.4 ps (both modes, every corner) |
| 1.0 GHz, both levels flat, one partition constraint set in four places | setup -0.8 ps (func, SS, ingress into `u_quad3`; a miss), hold +8.9 ps (both modes, FF) |
| scan enable at the shift period | flat setup +4,325.4 ps (SS); into each partition through its views, at the top's sign-off |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 387.7 Msym/s (bench, workload run) |
| power on the full-load workload, partition at most 7.5 mW | 6.5 mW (as release 2.1) |
| power on the full-load workload, block with its partitions at most 95.0 mW | 90.9 mW (90.7 in release 2.1) |
| static IR drop, partition at most 1%, top at most 2%, both at most 3% | 0.18%, 0.59%, 0.77% (own IR split) |
| SLVT at most 35% of cells | 0% partition (12,822 cells), 0% top (28,303 cells, clock tree stage) |
| skew at the port registers, at most 30 ps | groups within 3.1 ps in the partition; across the partitions the `clk` scan group 35.0 ps at SS (a miss) and the ingress 28.3 ps; every group within 30 ps at FF (own check) |
| register groups behind clock gates | 3,191 of 4,055 registers in the partition (111 gates); at the top 232 gates and 5,668 registers after synthesis, 982 of them free in the final netlist; the free ones are the specification's listed exceptions (864 and 982) |
| spare cells, at least 1% of each level's cells, each kind within 40 um | partition 144 (1.22%), largest gap 30.2 um; top 1,058 in 108 groups (4.29%), spare flops `clk` 60 and `hclk` 26, gaps 23.7 and 32.2 um |
| cells that drive nothing (spares, fillers, taps and ties aside) | none at either level |
| partition outline 1.5:1, 52% starting utilization, frozen at 6,127 um2 | 63.821 x 96.002 um, 58.6% after routing |
| top outline, frozen at 135,230 um2 | 369.63 x 365.85 um |
| partition size (plan 22,000 cells) | 11,258 after synthesis, 13,174 placed |
| top own logic (plan 16,000 cells) | 21,330 after synthesis, 30,651 placed |
| testbench | every run passes on the RTL and on both levels' netlists; coverage passes at every level; the top's 8 planted faults fail runs; the new runs fail on release 2.1 |
| mutants (26 of 30, control 14 of 20) | partition 27 and 19; top 25 (a miss) and 19 |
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
