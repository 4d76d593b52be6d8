# iommu_ctx_msi

`iommu_ctx_msi` is the context-cache and MSI translation unit of one I/O complex
of a RISC-V server IOMMU. Request headers from the root-port aggregator look up
a device-context cache and a process-context cache and leave for the two-stage
translation block with their context attached. Writes in a device's MSI window
are translated here into interrupt-file writes, or into an atomic OR on a
memory-resident interrupt file followed by a notice MSI. Misses are walked over
the coherent fabric port. The block is one flat ASAP7 layout at 1.0 GHz with 18
SRAM macros.

![Run 9 after routing and fill: macro row along the south edge, standard cells above, M8 and M9 power straps over all](runs/img/run9_final.png)

**Status: not signed off.** The RTL is frozen at 52979dc with the outline in
the specification (section Floorplan, RTL freeze). Run 9 took it from a clean
checkout through synthesis, placement, the clock tree, routing, fill and GDS
(`build/flow`, flow scripts at 2b1cc73, hand-off views at 72fd7e8), and the
sign-off command ran every check on that database: SIGNOFF FAIL, with 20
checks passed and gatesim, rtl, routing, ir, drc, slack, clocks, electrical and
record failed. Those misses stand in `signoff/pending` with their figures, and
the open items below give their causes. The ECO stage did not complete on run
9, and the synthesis change that passes the rtl check (5ebd528) is not routed
yet. Runs are recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| Clock 1.0 ns at SS, 0.63 V, 100 C; setup and hold uncertainty 30 and 8 ps | Missed: setup -83.7 ps (141 endpoints, the miss buffer's clock-gate enables), hold -29.3 ps at SS and -24.7 ps at FF in functional mode, -181.7 ps in shift mode; not yet repaired by ECO | run 9, sign-off slack check |
| Header to context on a hit, at most 7 cycles | 6 cycles | run 9, sign-off bench check (`+test=workload`) |
| Header to interrupt-file write, at most 12 cycles | 11 cycles for devices whose first stage is Bare; about 200 cycles for first-stage devices (open item) | same |
| Feedthrough exactly 3 cycles | 3 cycles | same |
| One header per cycle on context hits (goal 0.99) | 1.000 | same |
| One interrupt-file write per cycle on MSI PTE hits (goal 0.99) | 1.000 | same |
| MRIF updates: entries x cycles per update at most 170 | 8 x 20.8 = 166 | same (atomics acknowledged after 150 cycles, traffic spread over 18 MRIFs) |
| About 50,000 standard cells | 94,690 logic cells (102,798 with buffers and ties) after synthesis, 126,675 with the tree, repair and 8,370 taps after routing | run 9 |
| Utilization 46%, outline about 5:2 | 46.37% on the routed database; core 405.918 x 162.270 um (2.501:1), die 410.238 x 166.590 um | run 9, `make targets` |
| SLVT at most 32% of cells | 8.55% of the cells, 4.75% of their area | run 9, `make targets` |
| Port registers near the mean clock arrival | 35.1 ps from the mean at worst (limit 50 ps, 5% of the period) | run 9, sign-off clocks check |
| Buses over 64 bits at their planned latencies | every bus at its planned stations; least stage slack 40.5 ps | run 9, `make bus-plan` (Bus plan document) |
| Signals on M1 to M7, M8 and M9 for power | signals routed on M2 to M7; grid on M1, M2, M5 to M9 | run 9 |
| Static IR drop 2% per rail, feed points on the M9 straps at a 50 um pitch | Missed: 14.1% on VDD and 14.9% on VSS, worst at the DC tag SRAMs' supply pins (an estimate, since the SRAM power is the limits' figure) | run 9, sign-off ir check |
| Design rules | Missed: 5 M4 rule markers in the routing check (3 at SRAM read-data pins beside the next macro, 2 beside a VDD pin); the deck found 2 M4.S.1 markers in the 143 windows it drew | run 9, sign-off routing and drc checks |
| Power on the workload | 94.8 mW, of which 74.0 mW the SRAMs (an estimate from the limits) and 6.4 mW the clock | run 9, sign-off power check |
| Coverage 90% of lines and branches | 99.6% of lines, 99.4% of branches, with no exclusion | run 9, sign-off coverage check |
| Mutants caught: 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30 (86.7%) and 18 of 20 (90%); the survivors are argued in Testbench checks, section Coverage and mutants | run 9, sign-off mutants check |
| Scan: 12 chains, shift at 100 MHz | all 12 chains shift in simulation of the final netlist (2,149 to 2,150 flops each) | run 9, `make scan-shift` |
| No control output unknown after reset | none, on the RTL and the synthesized netlist | run 9, `make x-reset` |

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
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog 13 (the four-state reset and scan shift simulations), KLayout and the
ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. `rumur` (Debian package)
is needed for `make model` only.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | The test command, run by CI: `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check and the IR feed-point comparison, each also on a damaged input where it must fail, and the four-state reset simulation with its fault |
| `make place` | Synthesis, floorplan, power grid, pins, scan and placement into `build/flow` |
| `make cts`, `make grt`, `make route` | Clock tree with leaf balancing and repair at both corners; global route with repair, which stops below -30 ps; detailed route |
| `make eco`, `make final` | Extraction and timing of the routed database with setup and hold repair and incremental routing (`ECO_REPAIR=0` reports only); fill, DEF, netlist, SPEF and GDS |
| `make views` | Abstract LEF, SDC and a Liberty model per corner, each corner in a session of its own |
| `make targets`, `make bus-plan` | Utilization, outline, SLVT share and bus stations on `build/flow/6_final.odb`; the Bus plan document from it |
| `make scan-shift`, `make x-reset` | Scan shift of all 12 chains on the final netlist; four-state reset simulation of the RTL and the synthesized netlist (`-fault` targets plant a fault in each) |
| `make signoff` | Rebuilds to GDS and the views, runs `signoff run signoff/iommu_ctx_msi.toml` on every check, then the scripts above and their faults |
| `make model` | The two Murphi models; `make model-faults` plants a bug in each and expects it to be found |

Make `build/` a link to a folder under `/var/cache` before the first run. The
sign-off command checks the design's timing, layout and function itself; the
project's scripts cover only what it does not measure.

## Open items

- The Requirements bound the MSI path at 12 cycles for a header without a
  process ID whose device context and MSI PTE are cached. The design bounds it
  only for such headers whose first stage is Bare: a device with first-stage
  translation on needs the translation block's first-stage result before its
  address is known to be guest-physical, and its MSIs took about 200 cycles in
  the bench's workload run. This is a miss against the requirement.
- The cell count is about twice the planned 50,000. The reserved buffers that
  the pipeline needs (context store, MSI write FIFO, candidate table, miss
  buffer, fill buffers, walk-request queue, tracker entries) hold about 25,600
  flops. `MRIF_TRACKER_ENTRIES` is 8, the smallest value accepted.
- Timing (run 9, no ECO). Setup misses by 83.7 ps at the miss buffer's
  clock-gate enables, whose gates sit high in the tree and whose enable logic
  starts with an undersized buffer on a long wire. Hold misses by up to 29 ps
  on scan-shift paths between leaves and port inputs, and by 182 ps in shift
  mode on the register port's synchronizer inputs, whose functional D paths
  shift mode still times. 430 pins break the slew limit at SS, the worst (14
  ns) on one tie cell that drives the 16 constant read-data bits. The ECO stage
  now repairs setup by sizing only, and on a copy of the routed database it
  reached +0.3 ps setup and +2.0 ps hold before its incremental route, which
  did not finish in the memory left beside the sign-off run (run 9 record).
- The sign-off `rtl` check fails because synthesis merges equal registers and
  renames array words, which leaves RTL registers unpaired (39 outputs and
  3,609 registers reported). Keeping every flop until it is mapped, with the
  memories mapped first, passes the check on a synthesized netlist (all 696
  outputs proved, 27,238 of 27,307 registers proved, the rest equal over 64
  random runs) for 753 more flops. That synthesis is in the flow from
  5ebd528 and was placed (44%, -4.4 ps at placement) and taken through the
  clock tree (-15.8 ps after repair), but no run has routed it yet.
- `gatesim` fails on the final netlist from two of its three random start
  states: a posted write leaves at cycle 2, during reset. The synthesized
  netlist passes from every start, and `equiv` proves the two equal from
  matching states, so the difference lies in a state that only a random start
  reaches. The cause is not yet found. Candidates are the clock gates' latches
  and the leaf-balance buffers ahead of clock-gate pins, which are new in run 9.
- Three M4 spacing markers sit at SRAM read-data pins next to a neighbouring
  macro (run 9 record). The macro row needs a wider gap at those pairs. The
  sign-off deck found two M4.S.1 markers elsewhere in the 143 windows it drew.
- Static IR drop is 14.1% on VDD and 14.9% on VSS against 2%, worst at the
  supply pins of the DC tag SRAMs. The grid is fed at 24 points per rail on the
  M9 straps, and the SRAMs draw their power (74 mW of the 94.8 mW, from the
  limits) through the macro grid's M5 straps. The path from M9 down to the
  macro pins has not been analysed yet. The IR and power figures rest on the
  SRAMs' typical-only Liberty and the limits' read power, and are estimates.
- Clock-pin slew at TT is 84 ps against 60 on 29 register clock pins, the
  worst at `u_reg_port.u_core.inval_key_q[31]_reg`. Their leaf has not been
  analysed yet.
- `runs/signoff.csv` does not exist yet, so the record check fails. The first
  run whose figures should bind the later ones will be run with `--record`.
- Scan shift timing is left to static timing, since the shift simulation has no
  delays.
