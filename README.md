# Gunnel-FEC

Gunnel-FEC is a 16-channel forward-error-correction back end for ITU-T J.83, Annex B, for the SC-QAM channels of a
DOCSIS 3.1 gateway chip. It takes channel-tagged soft QAM symbols (64- and 256-QAM), decodes the punctured trellis code,
finds the FEC frame, derandomizes, deinterleaves in five interleave modes, corrects with the extended RS(128,122) code
and delivers MPEG-2 transport-stream bytes, with an AHB-Lite register port. It is built in ASAP7 for a 1.0 GHz core
clock as two levels: the partition `fec_quad` (four channels, placed four times) and the top `gunnel_fec` (16
deinterleaver banks, the shared RS decoder, MPEG sync and egress).

![Placed top: four partitions (red) beside the bank spine of 16 SRAMs (green), logic in the central strip and the bank channels](doc/images/gunnel_fec_placed.png)

The picture shows the placed top (run t10 in [runs](runs/README.rst)); `make pictures` draws it again from the
stage databases.

## Status

The design is **not signed off**. Both levels are routed to GDS at 1.0 GHz with all 29 macros. The partition's first
whole sign-off passes 26 checks and fails two (mutants, record). The top's first whole sign-off passes 18 and fails IR
drop, M6 width markers in DRC, LVS wells, one port buffer, gate-level simulation, mutants and the partition's level;
it also failed structure, crossings, equivalence and the RTL comparison for want of configuration entries (scan as
inserted, the clock-domain crossings, the register map's constant bits), which pass in a rerun of those checks alone.
Flat timing across both levels meets in both modes at SS and FF; the rebudget from it is not made yet. Every miss
stands in `signoff/pending` with its figure. The RTL is frozen at commit 280a6bf: a later RTL change names in its
commit message the report, review finding or failing test that asks for it, and CI runs coverage from then on. Layout figures below come from the build of commit
9fb3764 (the RTL and flow of both levels as landed), and the sign-off runs recorded in [runs](runs/README.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| 1.0 GHz, partition, sign-off | setup +2.8 ps, hold +9.5 ps (both modes, every corner) | q7 |
| 1.0 GHz, top, sign-off | setup +32.3 ps, hold +1.8 ps (both modes, every corner) | t20 |
| 1.0 GHz, both levels flat | func SS setup +36.7 ps, func FF hold +9.5 ps, shift FF hold +3.6 ps | t19 |
| sustained ingress, 16 channels at 256-QAM, at least 85.77 Msym/s | 482.05 Msym/s | bench, workload run |
| static IR drop, partition at most 1% | 0.26% (1.9 mV) | q7 |
| static IR drop, top at most 2% | 5.64% VDD, 4.24% VSS at the block buffer, partitions not yet loaded (open) | t20 |
| SLVT at most 35% of cells | 0% partition, 0% top | q6, t10 |
| partition size (plan 22,000 cells) | 12,837 after synthesis, 14,602 placed | q7 |
| top own logic (plan 16,000 cells) | 21,766 after synthesis, 27,484 routed | t17 |
| testbench | 11 of 11 runs pass on the RTL; coverage passes at both levels | q7 |
| mutants (26 of 30, control 14 of 20) | partition 25 and 17, top 23 and 16 (open) | q7, t20 |
| power on the full-load workload | partition 15.9 mW; top's own 108.8 mW | q7, t20 |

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
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and constraints for chip integration |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `make own-checks` | scan shift, four-state reset, Vt share, port skew and IR split checks |
| `make cases` | regenerates `tests/cases` from the model |

`build/` holds every result and is never committed.
