# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Placed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_placed.png)

The picture shows the placed top (run t25 in [runs](runs/README.rst)); `make pictures` draws it again from the
stage databases.

## Status

The design is **not signed off**: the partition is, the top is not. Both levels are routed to GDS at 1.0 GHz with
all 29 macros, and the RTL is frozen at commit 280a6bf. A later RTL change names in its commit message the report,
review finding or failing test that asks for it, and CI runs coverage from then on.

The partition's whole sign-off (run q8, from a clean checkout of commit 8e57361) gives **SIGNOFF PASS**. The top's
whole sign-off (run t29, from a clean checkout of commit fc7cc31) passes 29 checks in both modes and at
every corner, IR drop, DRC and LVS included, and leaves the mutants open: 24 of 30 caught against 26, with five
survivors that change no output and one that only moves a status copy by half an `hclk` cycle. Flat timing across
both levels meets in both modes at SS and FF (run t26); the rebudget from it is not made yet. The own checks pass
but for the top's port-register skew: the clock enters on the west edge, and the tree clocks the two east partitions
about 32 ps after the two west ones (flat timing), so the ingress and scan groups spread beyond 30 ps. Every miss
stands in `signoff/pending` with its figure. The top's figures below come from the build of commit ec03351 (run t25;
later commits change no RTL, constraint or flow file), the partition's from the build of commit 9fb3764 (run q6),
as recorded in [runs](runs/README.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| 1.0 GHz, partition, sign-off | setup +2.8 ps, hold +9.5 ps (both modes, every corner) | q8 |
| 1.0 GHz, top, sign-off | setup +35.0 ps, hold +9.7 ps (both modes, every corner) | t29 |
| 1.0 GHz, both levels flat | setup +39.2 ps (func, SS), hold +9.5 ps (both modes, FF) | t26 |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 482.05 Msym/s | bench, workload run |
| static IR drop, partition at most 1% | 0.26% (1.85 mV) | q8 |
| static IR drop, top at most 2% | 1.68% VDD, 1.65% VSS at the block buffer, with the partitions at 15.9 mW each | t29 |
| static IR drop, both levels at most 3% | 1.95% | q8, t29 |
| SLVT at most 35% of cells | 0% partition, 0% top | q6, t25 |
| skew at the port registers, at most 30 ps | partition 5.0 ps; top 17.1 ps or less, but 51.6 ps in the ingress and scan groups (open) | q6, t25 |
| partition size (plan 22,000 cells) | 12,837 after synthesis, 14,602 placed | q8 |
| top own logic (plan 16,000 cells) | 21,766 after synthesis, 27,411 routed | t25 |
| testbench | 11 of 11 runs pass on the RTL and on both levels' netlists; coverage passes at both levels | q8, t29 |
| mutants (26 of 30, control 14 of 20) | partition 27 and 17; top 24 and 19 (open) | q8, t29 |
| scan shift through every chain | 20 chains, 21,831 scan flops, no mismatch | t25 |
| power on the full-load workload | partition 15.9 mW; top 172.5 mW with the partitions | q8, t29 |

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
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and stand-alone constraints by mode of both levels for chip integration, with a manifest |
| `make handoff-sdc-check`, `make handoff-sdc-bad` | the hand-off set timed afresh with its own constraints against the project's, and the check failing on a changed budget |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `make own-checks` | scan shift, four-state reset, Vt share and port-register skew at both levels, and the IR split across them |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
