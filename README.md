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
| Clock 1.0 ns at SS, 0.63 V, 100 C; setup and hold uncertainty 30 and 8 ps | Missed: setup -34.8 ps at SS on 16 endpoints (the miss buffer's clock-gate enables and ingress grants), hold -4.9 ps at FF on 2 endpoints, in both modes | run 11 after the ECO, sign-off slack check from 6583cdc |
| Header to context on a hit, at most 7 cycles | 6 cycles | sign-off bench check on 6fbcb02 (`+test=workload`); run 11's bench check also passed |
| Header to interrupt-file write, at most 12 cycles | 11 cycles for devices whose first stage is Bare; about 200 cycles for first-stage devices (open item) | same |
| Feedthrough exactly 3 cycles | 3 cycles | same |
| One header per cycle on context hits (goal 0.99) | 1.000 | same |
| One interrupt-file write per cycle on MSI PTE hits (goal 0.99) | 1.000 | same |
| MRIF updates: entries x cycles per update at most 170 | 8 x 20.8 = 166 | same (atomics acknowledged after 150 cycles, traffic spread over 18 MRIFs) |
| About 50,000 standard cells | 104,802 cells after synthesis (every flop kept until mapped), 120,972 with the tree and repair at global route, 129,386 with taps after routing | run 11 |
| Utilization 46%, outline about 5:2 | Missed by a little: 47.02% on the routed database against the bar of 45% to 47%; core 405.918 x 162.270 um (2.501:1), die 410.238 x 166.590 um | run 11, `make targets` |
| SLVT at most 32% of cells | 7.92% of the cells, 4.42% of their area | run 11, `make targets` |
| Port registers near the mean clock arrival | Met at every corner | run 11, sign-off clocks check from 6583cdc |
| Clock-pin slew at TT, at most 60 ps | Missed: 70.0 ps on 51 of 26,547 register clock pins | run 11, sign-off clocks check from 6583cdc |
| Buses over 64 bits at their planned latencies | every bus at its planned stations; least stage slack 53.1 ps (first-stage results) | run 11, `make targets` (the Bus plan document is still run 9's) |
| Signals on M1 to M7, M8 and M9 for power | signals routed on M2 to M7; grid on M1, M2, M5 to M9 | run 11 |
| Static IR drop 2% per rail, feed points on the M9 straps at a 50 um pitch | Missed: 14.1% on VDD and 14.9% on VSS on run 9 (run 11 has the same grid and was not measured). The denser grid of a01a641 reads 1.54% and 1.87% on run 13's routed database in an OpenROAD model that reproduces run 9's figures (an estimate, not the sign-off check) | run 9, sign-off ir check; run 13 model |
| Design rules | No marker from the rule deck in the 143 of 714 windows drawn; the routing check found no open, short or router marker | run 11, sign-off drc and routing checks |
| Power on the workload | 94.8 mW, of which 74.0 mW the SRAMs (an estimate from the limits) and 6.4 mW the clock | run 9, sign-off power check (not run on run 11) |
| Coverage 90% of lines and branches | 99.6% of lines, 99.4% of branches, with no exclusion | sign-off coverage check on 6fbcb02; run 11's check also passed |
| Mutants caught: 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30 (86.7%) and 19 of 20 (95%); the survivors are argued in Testbench checks, section Coverage and mutants | run 11, sign-off mutants check (the same survivors on 6fbcb02) |
| Scan: 12 chains, shift at 100 MHz | all 12 chains shift in simulation of the final netlist (2,212 to 2,213 flops each) | run 11, `make scan-shift` |
| No control output unknown after reset | none, on the RTL and the synthesized netlist | run 11, `make x-reset` |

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
- No sign-off run has reached a verdict. Run 11's sign-off stalled in its
  shift-mode timing and was stopped; on its database the IR, power, grid,
  macros and record checks were not run. Run 13 stopped in the ECO route
  (DRT-1231 on scan-enable pins). The ECO stage now clears every scan-enable
  net before its route and retries on any other pin that the router names;
  the resumed run then stopped once more, 25 minutes in, on a scan-in (SI)
  pin, and its second attempt was still routing when this was written. The next
  full run should be one `make signoff` on a clean checkout of the current
  commit, which needs about five hours on 8 threads.
- Timing on run 11's routed database after the ECO (sign-off slack check, run
  from 6583cdc). Setup misses by 34.8 ps at SS on 16 endpoints (0.17 ns in
  all): nine of the miss buffer's clock-gate enables, fed by the walker's key
  through four levels of buffers with ten loads each, whose gates are clocked
  about 137 ps ahead of the launching register, and a few ready and grant
  registers of the ingress. That path read +9.7 ps at global route and lost 46
  ps on extracted wires. Global-route repair now aims at +30 ps (d02a946),
  which took the path to +77.7 ps at global route in the run 12 trial. In run
  13 the worst path at global route was the G-stage request ready into the MSI
  check's request registers, which are clocked 77 ps ahead of the mean. Hold
  misses by 4.9 ps at FF on two endpoints. Shift mode meets setup and misses
  the same two hold endpoints, since its crossing exceptions now name only the
  register port's crossing registers.
- 312 pins break the slew limit at SS, by at most 89 ps (0.409 ns against
  0.32), on long nets that no repair has seen since global route; the tie cells
  no longer do. The ECO stage now repairs slew on the extracted database
  (acd3cd0), which in run 13 buffered 101 such nets (142 buffers) before the
  ECO route; no routed database with that repair has been measured yet.
- Static IR drop was 14.1% on VDD and 14.9% on VSS on run 9 against 2%. The
  grid of a01a641 routed without a marker in run 13, and an OpenROAD model
  that reproduces run 9's sign-off figures to 0.02 points reads 1.54% and
  1.87% on run 13's routed database, with thin margin on VSS. The sign-off IR
  check has not run on it. The IR and power figures rest on the SRAMs'
  typical-only Liberty and the limits' read power, and are estimates.
- Clock-pin slew at TT was 70.0 ps on 51 clock pins of run 11 (limit 60). Run
  13 has the tree stage's leaf-buffer moves (a917e06), not yet measured on a
  routed database.
- Utilization on run 11's routed database is 47.02%, just over the bar of 45%
  to 47%, because synthesis now keeps every flop until it is mapped (753 more
  flops) and each constant gets its own tie cell (333).
- `runs/signoff.csv` does not exist yet, so the record check fails. `make
  signoff` now runs the command with `--record`.
- The ECO stage's wire removal counted no net in run 11 (23 cells added) and
  601 in run 13 (166 cells added). Run 11's routing check found no open or
  short, so the nets were routed; why run 11 counted none has not been traced.
- Scan shift timing is left to static timing, since the shift simulation has no
  delays.
