# iommu_ctx_msi

`iommu_ctx_msi` is the context-cache and MSI translation unit of one I/O complex
of a RISC-V server IOMMU. Request headers from the root-port aggregator look up
a device-context cache and a process-context cache and leave for the two-stage
translation block with their context attached. Writes in a device's MSI window
are translated here into interrupt-file writes, or into an atomic OR on a
memory-resident interrupt file followed by a notice MSI. Misses are walked over
the coherent fabric port. The block is one flat ASAP7 layout at 1.0 GHz with 18
SRAM macros.

![Placement of run 6: macro row along the south edge, standard cells above](runs/img/run6_placement.png)

**Status: not signed off.** The RTL, the bench (all eleven runs pass) and the
flow through placement exist; the clock tree and global route have run once,
and detailed routing and the sign-off runs have not been completed. The figures below name the run that made them; runs are
recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| Clock 1.0 ns at SS, 0.63 V, 100 C; setup and hold uncertainty 30 and 8 ps | WNS -1.2 ps at placement, ideal clocks; after the clock tree and global route (run 4, older RTL) -91 ps setup and -30 ps hold before repair | run 6 (placement) |
| Header to context on a hit, at most 7 cycles | 6 cycles | bench, `+test=workload` (sign-off bench check, run 6) |
| Header to interrupt-file write, at most 12 cycles | 11 cycles | same |
| Feedthrough exactly 3 cycles | 3 cycles | same |
| One header per cycle on context hits (goal 0.99) | 1.000 | same |
| One interrupt-file write per cycle on MSI PTE hits (goal 0.99) | 1.000 | same |
| MRIF updates: entries x cycles per update at most 170 | 8 x 20.8 = 166 | same (atomics acknowledged after 150 cycles, traffic spread over 18 MRIFs) |
| About 50,000 standard cells | 94,690 logic cells (102,798 with buffers and ties) | run 6 (synthesis) |
| Utilization 46%, outline about 5:2 | 44% at placement (core 405.9 x 162.3 um, 2.5:1); judged on the routed database | run 6 (placement) |
| SLVT at most 32% of cells | 8.6% | run 6 (placement) |
| Signals on M1 to M7, M8 and M9 for power | set in the flow; not routed yet | |
| Static IR drop 2% per rail | not analysed yet | |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `iommu_ctx_msi_pkg.sv` holds the field maps |
| `sram/` | Behavioural models of the five SRAM macros (the kit ships no usable model for several) |
| `tb/` | Self-checking top-level testbench and reference model |
| `murphi/` | Protocol models of the MRIF path and the lookup pipeline (`make model`, not in CI) |
| `flow/` | Tcl flow library (`flow/lib`), block files and constraints by mode (`flow/iommu_ctx_msi`), make fragment |
| `signoff/` | Sign-off configuration; the limits file is the specification's and is kept unchanged |
| `scripts/` | The project's own checks (floorplan and scan targets) and the layout picture |
| `doc/` | Specification, interface specification, integration notes, design review, protocol models |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, KLayout and
the ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. `rumur` (Debian
package) is needed for `make model` only.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | The test command, run by CI: `signoff run --only lock,design,bench` (mutants join once the bench passes), the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, and that check on damaged databases, where it must fail |
| `make place` | Synthesis, floorplan, power grid, pins, scan and placement into `build/flow` |
| `make model` | The two Murphi models; `make model-faults` plants a bug in each and expects it to be found |
| `make cts`, `make route`, `make final` | Clock tree with setup and hold repair at both corners, routing, fill and GDS; the route stage stops before detailed routing when timing at global route is worse than -20 ps |
| `make signoff` | Rebuilds to GDS and runs the whole sign-off; not yet completed once |

Make `build/` a link to a folder under `/var/cache` before the first run.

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
- The clock-tree and global-route stages exist and ran once (run 4: no
  overflow, -19 ps setup and -22 ps hold after repair, 48% utilization after
  hold repair). Detailed routing, GDS, the hand-off views, IR drop, coverage and
  the scan-shift and four-state simulations have not been completed.
- Mutants: the first runs caught 18 of 30 drawn over all modules (the bar is
  85%); new directed tests kill four more on mutated copies. The shortfall is
  listed in `signoff/pending`.
