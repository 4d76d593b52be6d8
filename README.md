# iommu_ctx_msi

`iommu_ctx_msi` is the context-cache and MSI translation unit of one I/O complex
of a RISC-V server IOMMU. Request headers from the root-port aggregator look up
a device-context cache and a process-context cache and leave for the two-stage
translation block with their context attached. Writes in a device's MSI window
are translated here into interrupt-file writes, or into an atomic OR on a
memory-resident interrupt file followed by a notice MSI. Misses are walked over
the coherent fabric port. The block is one flat ASAP7 layout at 1.0 GHz with 18
SRAM macros.

![Run 16's final database: the macro row along the south edge (outlined and named), standard cells shaded above it, no grid](runs/img/run16_final.png)

**Status: not signed off.** The RTL is frozen at 52979dc (its assertions were
changed at d4ff975, with the same netlist) with the outline in the
specification (section Floorplan, RTL freeze). Run 16 is `make signoff` from a
clean clone beside the project, signed off at d247b64, and is release 1.0
(below). Its verdict is SIGNOFF OPEN (26 passed; open: slack, electrical, faults), with utilization and the first-stage MSI latency also open in the pending list. Setup misses by 29.7 ps at SS in func
mode on 33 endpoints, 29 scan-enable pins break the slew limit, and
utilization is 47.38% against the bar of 47%; every other check of the
sign-off command passed. The routed picture is in
[runs/img/run16_routed.png](runs/img/run16_routed.png), and runs are recorded
in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| Clock 1.0 ns at SS, 0.63 V, 100 C; setup and hold uncertainty 30 and 8 ps | Missed: setup -29.7 ps at SS in func mode (33 of 55,018 endpoints, 0.43 ns in all), from the input port `xlt_gst_req_ready` through a 78 ps hold buffer into the MSI check's second-stage request registers; shift mode met; hold met at FF (+6.5 ps in the flow) | run 16, sign-off slack check |
| Header to context on a hit, at most 7 cycles | 6 cycles | run 16, sign-off bench check (`+test=workload`) |
| Header to interrupt-file write, at most 12 cycles | 11 cycles for devices whose first stage is Bare; 21 cycles for first-stage devices, 20 of the block's own and 1 of the translation block's model at its shortest (open item) | same; `+test=fsr_latency` by hand |
| Feedthrough exactly 3 cycles | 3 cycles | run 16, sign-off bench check |
| One header per cycle on context hits (goal 0.99) | 1.000 | same |
| One interrupt-file write per cycle on MSI PTE hits (goal 0.99) | 1.000 | same |
| MRIF updates: entries x cycles per update at most 170 | 8 x 20.84 = 166.7 | same (atomics acknowledged after 150 cycles, traffic spread over 18 MRIFs) |
| About 50,000 standard cells | 104,802 cells after synthesis (every flop kept until mapped), 130,956 with the tree, repair and 8,391 taps in the final database | run 16, synthesis and `make targets` |
| Utilization 46%, outline about 5:2 | Missed: 47.38% on the final database against the bar of 45% to 47%; core 405.918 x 162.270 um (2.501:1), die 410.238 x 166.590 um (68,342 um2) | run 16, `make targets` |
| SLVT at most 32% of cells | 7.90% of the cells, 4.48% of their area | run 16, `make targets` |
| Port registers near the mean clock arrival; clock-pin slew at TT at most 60 ps | Met: port registers within 28 ps of each other (clock skew 91 ps over the block); clock-pin slew at TT 51.7 ps at worst | run 16, sign-off clocks check |
| Buses over 64 bits at their planned latencies | every bus at its planned stations; least stage slack 16.9 ps (first-stage results), 11.0 ps on the DC read bus with coupling counted twice (an estimate); table in the Bus plan document | run 16, `make bus-plan` |
| Signals on M1 to M7, M8 and M9 for power | signals routed on M2 to M7; grid on M1, M2, M5 to M9 | run 16, sign-off routing check |
| Static IR drop 2% per rail, feed points on the M9 straps at a 50 um pitch | 1.87% at worst (13.1 mV) from 24 feed points per rail; an estimate, since the SRAMs' power comes from the limits | run 16, sign-off ir check |
| Design rules | No marker from the rule deck's judged rules in the 143 of 714 windows drawn; no open, short or router marker; every pin on its net | run 16, sign-off drc, routing and lvs checks |
| Power on the workload | 95.4 mW, of which 74.0 mW the SRAMs (an estimate from the limits), 6.6 mW the clock and 2.6 mW leakage | run 16, sign-off power check |
| Coverage 90% of lines and branches | 99.6% of lines, 99.4% of branches, with no exclusion | run 16, sign-off coverage check |
| Mutants caught: 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30 (86.7%) and 19 of 20 (95%); the survivors are argued in Testbench checks, section Coverage and mutants | run 16, sign-off mutants check |
| Bench on the netlists from random starts | 24 of 24 | run 16, sign-off gatesim check |
| Scan: 12 chains, shift at 100 MHz | all 12 chains shift in simulation of the final netlist, and the three planted chain faults are caught | run 16, `make scan-shift` |
| No control output unknown after reset | none, on the RTL (7,373 checks) and the synthesized netlist | run 16, `make x-reset` |

## Release 1.0

Release 1.0 is commit d247b64, tagged `v1.0`, where run 16's `make signoff`
was made from a clean clone beside the project. It holds the frozen RTL, the
testbench and its reference model, the flow to GDS with the ECO stage, the
sign-off configuration with the specification's limits, the project's own
checks, and the documents: the specification, the Interface specification,
the Integration notes, the Bus plan document and the North-edge pins table,
the last two generated from run 16's final database. `make handoff RUN=16`
builds the views for IOMMU assembly into `build/handoff`. The block was
measured with the machine's `signoff` command (version 1.6d), OpenROAD,
Yosys, Verilator and Icarus on the ASAP7 platform files. It is **not signed
off**: slack, electrical, faults (the utilization fault cannot be confirmed
while utilization misses), utilization and the first-stage MSI latency are
open, each in `signoff/pending` with its figure and in Open items below.
After d247b64, the views drop the ports' load from the timing model (d84e7ce),
since at d247b64 the model counted it twice and `make handoff-check` failed
on every output arc by 4.6 to 12.0 ps. The views of the release were built
again from run 16's database with that change.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `iommu_ctx_msi_pkg.sv` holds the field maps |
| `sram/` | Behavioural models of the five SRAM macros (the kit ships no usable model for several) |
| `tb/` | Self-checking top-level testbench and reference model |
| `murphi/` | Protocol models of the MRIF path and the lookup pipeline (`make model`, not in CI) |
| `flow/` | Tcl flow library (`flow/lib`), block files and constraints by mode (`flow/iommu_ctx_msi`), make fragment |
| `signoff/` | Sign-off configuration; the limits file is the specification's and is kept unchanged |
| `scripts/` | The project's own checks (floorplan, targets, bus plan, scan shift, four-state reset, IR feed points) and the layout picture |
| `doc/` | Specification, interface specification, integration notes, design review, protocol models |
| `runs/` | Run table, run records, layout pictures, and `signoff.csv`, the figures that `signoff run --record` wrote in run 16's `make signoff` |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog 13 (the four-state reset and scan shift simulations), KLayout and the
ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. `rumur` (Debian package)
is needed for `make model` only.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | The test command, run by CI: `signoff run --only lock,design,bench,coverage,mutants` (the goals need the layout and are judged by `make signoff`), the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check and the IR feed-point comparison, each also on a damaged input where it must fail, and the four-state reset simulation with its fault |
| `make place` | Synthesis, floorplan, power grid, pins, scan and placement into `build/flow` |
| `make cts`, `make grt`, `make route` | Clock tree with leaf buffers moved to their registers, leaf balancing and repair at both corners; global route with repair on M2 to M7 at 1.30 times the platform's capacitance (10 ps setup margin, 10% slew and capacitance margin) and two hold passes, which stops below -60 ps; detailed route |
| `make eco`, `make final` | Extraction and timing of the routed database with slew, setup and hold repair, then every signal net routed again (`ECO_REPAIR=0` reports only); fill, DEF, netlist, SPEF and GDS |
| `make views` | Abstract LEF, SDC and a Liberty model per corner, each corner in a session of its own |
| `make targets`, `make bus-plan` | Utilization, outline, SLVT share and bus stations on `build/flow/6_final.odb`; the Bus plan document from it |
| `make scan-shift`, `make x-reset` | Scan shift of all 12 chains on the final netlist; four-state reset simulation of the RTL and the synthesized netlist (`-fault` targets plant a fault in each) |
| `make signoff` | Rebuilds to GDS and the views, runs `signoff run signoff/iommu_ctx_msi.toml --record` on every check (figures into `runs/signoff.csv`), then the scripts above and their faults |
| `make north-pins`, `make north-pins-check` | The north-edge pin table in `doc/north_pins.rst` from a database (`DB=`), and the comparison of a database with it (`north-pins-check-fault` moves one pin and expects the miss) |
| `make handoff RUN=N`, `make handoff-check` | The hand-off views in `build/handoff` (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode, Bus plan document, manifest) from the final database, and their check against the block (`handoff-check-fault` damages a view) |
| `make model` | The two Murphi models; `make model-faults` plants a bug in each and expects it to be found |

Make `build/` a link to a folder under `/var/cache` before the first run. The
sign-off command checks the design's timing, layout and function itself; the
project's scripts cover only what it does not measure.

## Open items

- The Requirements bound the MSI path at 12 cycles for a header without a
  process ID whose device context and MSI PTE are cached. The design meets it
  only for such headers whose first stage is Bare (11 cycles). A device with
  first-stage translation on needs the translation block's first-stage result
  before its address is known to be guest-physical: 20 cycles of the block's
  own plus the translation block's response, 21 cycles with the bench's model
  answering in the cycle after the context, the earliest the Interface
  specification allows. This is a miss against the requirement, which holds
  over the plan.
- Setup at SS misses by 29.7 ps on 33 endpoints, all from the input port
  `xlt_gst_req_ready` into `u_msi_check.xlt_gst_req_data`, through a hold
  buffer of 78 ps on the port's fanout. The ECO's repair read +8.8 ps before
  it routed every signal net again, and the stage does not time its rerouted
  database. The next run should extract after the ECO's route and size again.
- 29 scan-enable pins (28 of `u_ingress.fsr_port_data` and one clock gate)
  break the slew limit at every corner, worst 0.367 ns at FF against 0.32.
  Repair after the tree leaves nets under case analysis alone, and scan_en is
  held at 0 in func mode, so this branch was never repaired after global
  route. The ECO's slew repair should free scan_en as the tree stage does.
- Utilization is 47.38% against the bar of 45% to 47%. The global-route repair
  on 1.30 times the platform's capacitance buffered 688 nets with 1,323
  buffers, and 1,988 of the tree's leaf drivers are BUFx16f (636 um2). The
  scale overstates the extracted database by 18% (record of the global-route
  correlation), so 1.1 should keep the routed slack with fewer buffers. Power
  recovery by `repair_timing -recover_power` gave back 365 um2 in a trial but
  took the total negative slack from -1.6 to -35.8 ns, and smaller tree
  buffers moved port registers off the mean clock arrival, so neither was
  kept.
- The planted utilization fault cannot be confirmed while the clean database
  misses utilization itself, so the sign-off's faults check stays open.
- The cell count is about twice the planned 50,000. The reserved buffers that
  the pipeline needs (context store, MSI write FIFO, candidate table, miss
  buffer, fill buffers, walk-request queue, tracker entries) hold about 25,600
  flops. `MRIF_TRACKER_ENTRIES` is 8, the smallest value accepted.
- The kit has one extraction model, so one SPEF serves both timing corners in
  the flow, the sign-off and the hand-off.
- Scan shift timing is left to static timing, since the shift simulation has no
  delays.
