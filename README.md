# iommu_ctx_msi

`iommu_ctx_msi` is the context-cache and MSI translation unit of one I/O complex
of a RISC-V server IOMMU. Request headers from the root-port aggregator look up
a device-context cache and a process-context cache and leave for the two-stage
translation block with their context attached. Writes in a device's MSI window
are translated here into interrupt-file writes, or into an atomic OR on a
memory-resident interrupt file followed by a notice MSI. Misses are walked over
the coherent fabric port. The block is one flat ASAP7 layout at 1.0 GHz with 18
SRAM macros.

![Run 14 after routing and fill, M1 to M7: macro row along the south edge, standard cells above, the grid's M7 straps over all (M8 and M9 left out)](runs/img/run14_final.png)

**Status: not signed off.** The RTL is frozen at 52979dc with the outline in the
specification (section Floorplan, RTL freeze). Run 14 is the first `make
signoff` to reach a verdict: a clean clone at 0ddc4ca (sign-off at 1b8ddbe,
which adds only the pending list), taken to GDS and the views with
`ECO_REPAIR=0`, since the ECO stage's incremental route kept stopping on pins
without an access point. Its database is therefore the routed one without the
ECO's slew, setup and hold repair. Its verdict and every miss, with figures,
are in the run 14 record and `signoff/pending`. The ECO stage now routes every
signal net again after its repair (f4ca573), which has not run yet. Runs are
recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| Clock 1.0 ns at SS, 0.63 V, 100 C; setup and hold uncertainty 30 and 8 ps | Missed without the ECO's repair: setup -54.4 ps at SS in func mode (86 endpoints, 0.93 ns in all) and -15.6 ps in shift mode, hold -12.3 ps at FF in both modes (19 endpoints at the MRIF store SRAM's write data). Run 13, with the ECO's repair, read -8.1 ps and -14.1 ps in the flow | run 14, sign-off slack check |
| Header to context on a hit, at most 7 cycles | 6 cycles | run 14, sign-off bench check (`+test=workload`) |
| Header to interrupt-file write, at most 12 cycles | 11 cycles for devices whose first stage is Bare; about 200 cycles for first-stage devices (open item) | same |
| Feedthrough exactly 3 cycles | 3 cycles | same |
| One header per cycle on context hits (goal 0.99) | 1.000 | same |
| One interrupt-file write per cycle on MSI PTE hits (goal 0.99) | 1.000 | same |
| MRIF updates: entries x cycles per update at most 170 | 8 x 20.84 = 166.7 | same (atomics acknowledged after 150 cycles, traffic spread over 18 MRIFs) |
| About 50,000 standard cells | 104,784 cells after synthesis (every flop kept until mapped), 121,124 with the tree and repair at global route, 129,515 with taps after routing | run 14 |
| Utilization 46%, outline about 5:2 | Missed by a little: 47.03% on the routed database against the bar of 45% to 47%; core 405.918 x 162.270 um (2.501:1), die 410.238 x 166.590 um | run 14, `make targets` |
| SLVT at most 32% of cells | 8.09% of the cells, 4.50% of their area | run 14, `make targets` |
| Port registers near the mean clock arrival | Met at every corner | run 14, sign-off clocks check |
| Clock-pin slew at TT, at most 60 ps | Missed: 66.5 ps on 15 of 26,547 register clock pins, all in the MSI check's pattern registers | run 14, sign-off clocks check |
| Buses over 64 bits at their planned latencies | every bus at its planned stations; least stage slack 52.5 ps (first-stage results); table in the Bus plan document | run 14, `make targets` and `make bus-plan` |
| Signals on M1 to M7, M8 and M9 for power | signals routed on M2 to M7, no net above M7; grid on M1, M2, M5 to M9 | run 14, sign-off routing check |
| Static IR drop 2% per rail, feed points on the M9 straps at a 50 um pitch | 1.546% on VDD and 1.871% on VSS (13.1 mV), worst at the device-context tag SRAM, from 24 feed points per rail; an estimate, since the SRAMs' power comes from the limits | run 14, sign-off ir check |
| Design rules | No marker from the rule deck's 258 rules in the 143 of 714 windows drawn; no open, short or router marker; every pin on its net | run 14, sign-off drc, routing and lvs checks |
| Power on the workload | 95.5 mW, of which 74.0 mW the SRAMs (an estimate from the limits) and 6.7 mW the clock | run 14, sign-off power check |
| Coverage 90% of lines and branches | 99.6% of lines, 99.4% of branches, with no exclusion | run 14, sign-off coverage check |
| Mutants caught: 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30 (86.7%) and 19 of 20 (95%); the survivors are argued in Testbench checks, section Coverage and mutants | run 14, sign-off mutants check |
| Bench on the netlists from random starts | Missed in run 14 on the final netlist from start 2: the testbench scored the power-on reset one edge early. With the corrected bench (c2a6864), 22 of 22 on run 14's netlists | run 14, sign-off gatesim check; `signoff run --only gatesim` from c2a6864 |
| Scan: 12 chains, shift at 100 MHz | all 12 chains shift in simulation of the final netlist (2,212 to 2,213 flops each), and the three planted chain faults are caught | run 14, `make scan-shift` |
| No control output unknown after reset | none, on the RTL and the synthesized netlist | run 14, `make x-reset` |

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
| `runs/` | Run table, run records, layout pictures, and `signoff.csv`, the figures that `signoff run --record` wrote in run 14's `make signoff` |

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
| `make cts`, `make grt`, `make route` | Clock tree with leaf buffers moved to their registers, leaf balancing and repair at both corners; global route with repair aiming at +30 ps of setup, which stops below -30 ps; detailed route |
| `make eco`, `make final` | Extraction and timing of the routed database with slew, setup and hold repair and incremental routing (`ECO_REPAIR=0` reports only); fill, DEF, netlist, SPEF and GDS |
| `make views` | Abstract LEF, SDC and a Liberty model per corner, each corner in a session of its own |
| `make targets`, `make bus-plan` | Utilization, outline, SLVT share and bus stations on `build/flow/6_final.odb`; the Bus plan document from it |
| `make scan-shift`, `make x-reset` | Scan shift of all 12 chains on the final netlist; four-state reset simulation of the RTL and the synthesized netlist (`-fault` targets plant a fault in each) |
| `make signoff` | Rebuilds to GDS and the views, runs `signoff run signoff/iommu_ctx_msi.toml --record` on every check (figures into `runs/signoff.csv`), then the scripts above and their faults |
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
- Run 14's sign-off verdict is SIGNOFF FAIL: `gatesim` failed and was not on
  the pending list, and slack, clocks and electrical are open. Its database is
  the routed one without the ECO's repair (`ECO_REPAIR=0`), because the ECO's
  incremental route stopped on pins without an access point eight times over
  runs 13 and 14, on SE, SI and D pins of nets that the repair had not
  touched. The ECO stage now removes every signal net's wires after its repair
  and routes them all again from their guides (f4ca573). That stage has not
  run to its end: three tries beside run 14's sign-off run were stopped by the
  kernel's out-of-memory killer (the route needs about 27 GB). The next full
  run is `make signoff` on a clean checkout of the current commit, alone on
  the machine, about five hours on 8 threads.
- Timing of run 14 without the ECO's repair: setup -54.4 ps at SS (the walker's
  context key into its duplicate check, the ingress's relookup grant into its
  slot data, the walker's key into the miss buffer's clock-gate enables), and
  hold -12.3 ps at FF into the MRIF store SRAM's write data. Run 13's ECO took
  setup from -59.2 to -8.1 ps and left hold at -14.1 ps, so the ECO's hold
  repair now uses the block's 10 ps margin (0ddc4ca) in place of 2.
- 363 pins break the slew limit at SS in run 14 (0.440 ns against 0.32), on
  long nets that no repair has seen since global route. The ECO stage's slew
  repair buffered 100 of them (136 buffers) before its route stopped.
- Clock-pin slew at TT is 66.5 ps on 15 register clock pins of the MSI check's
  pattern registers (limit 60), down from 70.0 ps on 51 pins in run 11 after
  the leaf-buffer moves.
- Utilization on run 14's routed database is 47.03%, just over the bar of 45%
  to 47%, because synthesis keeps every flop until it is mapped and each
  constant gets its own tie cell.
- The testbench scored the power-on reset one edge early, which failed
  `gatesim` on run 14's final netlist from one random start. It is corrected
  (c2a6864) and `gatesim` passed on run 14's netlists with it, but no whole
  sign-off run has confirmed it. From a random start, the RTL's MRIF queue
  overflow assertion also fires at 1 ns, because its disable condition is the
  unit's own reset register; the sign-off's RTL bench starts from zeros and
  does not see it.
- The signoff `lock` check reads the lock beside the project's folder, so a
  clone elsewhere (as run 14's) reports it as not applicable.
- Scan shift timing is left to static timing, since the shift simulation has no
  delays.
