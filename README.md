# iommu_ctx_msi

`iommu_ctx_msi` is the context-cache and MSI translation unit of one I/O complex
of a RISC-V server IOMMU. Request headers from the root-port aggregator look up
a device-context cache and a process-context cache and leave for the two-stage
translation block with their context attached. Writes in a device's MSI window
are translated here into interrupt-file writes, or into an atomic OR on a
memory-resident interrupt file followed by a notice MSI. Misses are walked over
the coherent fabric port. The block is one flat ASAP7 layout at 1.0 GHz with 18
SRAM macros.

![Run 28's final database: the macro row along the south edge (outlined and named), standard cells shaded above it, no grid](runs/img/run28_final.png)

**Status: not signed off.** The present RTL carries nine mends since the
last sign-off (run 19, release 1.2): a replay choice that could stop the
block, a merged MRIF update that lost a notice, MSIs of one device and one
MSI PTE out of arrival order, an INVAL acknowledged before older
interrupt-file writes were sent, fabric responses taken for tags that were
not outstanding, a register read cut by a core reset, reserved table bits
that were not checked (all at c80267e), headers of one device that left out
of arrival order when an older replay went back to the miss buffer, and five
device-context settings that are now faulted with cause 259 (at 423cc8c).
Each has a regression case in the testbench (Testbench checks, section
Regressions of the mended defects), and the front-end sign-off (lock, design,
bench, coverage, mutants) passes on the present RTL. Run 28 lays out the
present RTL from an empty build (run 28 record). Its final database meets
timing in the sign-off command's slack check (setup +5.3 ps at SS, hold
+4.4 ps at SS and +6.8 ps at FF) and electrical check (worst slew 0.302 ns),
and `make release RUN=28` passed every step, the Bus plan document's
crosstalk estimate included. `make signoff` was started on it, but its
sign-off command run had not ended when this was written: of its checks,
lock, size, structure, design, bench, coverage, equiv, placement,
crossings, gatesim, mutants, grid, drc, lvs, rtl, electrical, parasitics,
slack, corners, power, exceptions, constrained, clocks, sdc, ir and macros
had passed (antenna, frozen and rebuilt N/A), and routing, levels, goals,
faults and the record had not ended. The project's scripts that `make
signoff` runs after the command (x-reset, scan-shift, targets and their
faults) passed on the same database. So the present RTL's layout has no
verdict and is not signed off. The last layout with a verdict is run 25, of
c80267e's RTL (run 25 record): SIGNOFF FAIL, on clock-pin slew at TT (67.3
ps on 17 registers of one leaf, against 60, which run 28's flow reads at
48.9 ps), on the planted utilization fault, which cannot be confirmed while
utilization misses, and on the goals, which a run of only those checks had
no bench figures for. The last signed-off layout is run 19 (release 1.2), of
the RTL before the nine mends. The pending list keeps two rows of the
project's own: utilization and the first-stage MSI latency, which misses the
Requirements' 12 cycles (Open items). The picture is run 28's final
database; runs are recorded in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures are those of run 28, the present RTL's layout: from the checks
of its sign-off command run that had ended (not a whole run, so not signed
off), `make release RUN=28` and the project's scripts on its final database.
Rows whose sign-off check had not ended give run 25's figures (the RTL of
c80267e) and say so.

| Target (the specification's) | Result | Run |
| --- | --- | --- |
| Clock 1.0 ns at SS, 0.63 V, 100 C; setup and hold uncertainty 30 and 8 ps | Met: setup +5.3 ps at SS in func mode (`xlt_gst_req_ready` to `u_msi_check.xlt_gst_req_data[4]_reg`), +25.9 ps in shift mode; hold +4.4 ps at SS and +6.8 ps at FF (`xlt_fsr_valid` to `u_ingress.fsr_seen_reg`) | run 28, sign-off slack check |
| Slew at most 0.32 ns and capacitance within the cells' limits, at every corner | Met: no pin over, worst slew 0.302 ns at SS (`u_lookup.ctx_walk_device_id[20]_reg/D`); no capacitance violation | run 28, sign-off electrical check |
| Header to context on a hit, at most 7 cycles | 6 cycles | run 28, sign-off bench check (`+test=workload`); its goals check had not ended |
| Header to interrupt-file write, at most 12 cycles | 11 cycles for devices whose first stage is Bare; 21 cycles for first-stage devices, 20 of the block's own and 1 of the translation block's model at its shortest (open item) | same; `+test=fsr_latency` by hand |
| Feedthrough exactly 3 cycles | 3 cycles | same |
| One header per cycle on context hits (goal 0.99) | 1.000 | same |
| One interrupt-file write per cycle on MSI PTE hits (goal 0.99) | 1.000 | same |
| MRIF updates: entries x cycles per update at most 170 | 8 x 20.84 = 166.7 | same (atomics acknowledged after 150 cycles, traffic spread over 18 MRIFs) |
| About 50,000 standard cells | 107,940 cells after synthesis (every flop kept until mapped), 129,824 with the tree, repair and 8,391 taps in the final database | run 28, synthesis and `make targets` |
| Utilization 46%, outline about 5:2 | **Missed:** 46.67%, within the project's bar of 45% to 47% (pending list); core 405.918 x 162.270 um (2.501:1), die 410.238 x 166.590 um (68,342 um2) | run 28, `make targets` |
| SLVT at most 32% of cells | 8.81% of the cells, 5.10% of their area | run 28, `make targets` |
| Port registers near the mean clock arrival; clock-pin slew at TT at most 60 ps | Met: passed (16 of 16 items); the flow reads clock-pin slew 48.9 ps at TT (run 25 missed it at 67.3 ps) | run 28, sign-off clocks check |
| Buses over 64 bits at their planned latencies | every bus at its planned stations; least stage slack 11.0 ps (feedthrough), and 5.0 ps with coupling counted twice (device-context read, an estimate) | run 28, `make release RUN=28`, Bus plan document |
| Signals on M1 to M7, M8 and M9 for power | Not judged on run 28 (routing check not ended). Run 25: no net above M7, no open, short or router violation | run 25, sign-off routing check |
| Static IR drop 2% per rail, feed points on the M9 straps at a 50 um pitch | Met: 1.54% on VDD and 1.87% on VSS | run 28, sign-off ir check |
| Design rules | No marker from the rule deck's judged rules; every pin on its net | run 28, sign-off drc and lvs checks |
| Power on the workload | passed the sign-off power check; its figure was not read (run 19, old RTL: 95.3 mW) | run 28, sign-off power check |
| Coverage 90% of lines and branches | passed (3 of 3 items); run 25's figures: 99.3% of lines, 99.2% of branches, with no exclusion | run 28, sign-off coverage check |
| Mutants caught: 85% of 30 over all modules, 70% of 20 in control logic | 27 of 30 (90%) and 19 of 20 (95%); the survivors are argued in Testbench checks, section Coverage and mutants | run 28, sign-off mutants check |
| Bench on the netlists from random starts | 24 of 24 | run 28, sign-off gatesim check |
| Scan: 12 chains, shift at 100 MHz | all 12 chains (26,737 flops), in the clock tree's order, shift in simulation of the final netlist, and the three planted chain faults are caught | run 28, `make scan-shift` |
| No control output unknown after reset | none, on the RTL and the synthesized netlist (7,414 checks each) | run 28, `make x-reset` |

## Releases

Release 1.1 is commit 74b01eb, tagged `v1.1`, where run 17's `make signoff`
was made from a clone beside the project. It holds the frozen RTL, the
testbench and its reference model, the flow to GDS with the ECO stage, the
sign-off configuration with the specification's limits, the project's own
checks, and the documents: the specification, the Interface specification,
the Integration notes, the Bus plan document (generated from run 17's final
database after the tag) and the North-edge pins table. `make handoff RUN=17`
builds the views for IOMMU assembly into `build/handoff`, and `make
handoff-check` passed on them. The block was measured with the machine's
`signoff` command (version 1.6d), OpenROAD, Yosys, Verilator and Icarus on the
ASAP7 platform files. It is **not signed off**: faults (the utilization fault
cannot be confirmed while utilization misses), utilization and the
first-stage MSI latency are open, each in `signoff/pending` with its figure
and in Open items below. Commits after 74b01eb change the clock-tree and
global-route stages for the next run, so `make` at a later commit does not
rebuild release 1.1's database.

Release 1.2 is commit 222919e, tagged `v1.2`, where run 19's `make signoff`
was made from a fresh clone beside the project with an empty build: SIGNOFF
PASS. The only open item is the project's own row for the first-stage MSI
latency (Open items). Commits after 222919e add records and documents only.
**Its release check failed:** `make signoff NUM_THREADS=8` from a fresh clone
of bb9f65a (release 1.2 plus records), beside the project with an empty build,
ended after 5 h 36 min (peak resident set 27.9 GB) with exit status 2 and
SIGNOFF FAIL (28 passed, `slack` failed). Hold at FF read -0.9 ps in both modes
on one endpoint, `xlt_gst_req_ready` to `u_msi_check.xlt_gst_req_data[63]_reg/D`
(port to register through a BUFx4f, an OA222 and an AOI21, the capture clock
39 ps after the mean arrival), which the ECO's hold step could not slow
(`ECO: worst hold path at -0.4 ps has no cell left to slow`). Setup read
+5.3 ps at SS, the worst slew 0.306 ns, and the project's scripts passed
(utilization 46.86%, SLVT 8.02% of the cells, least bus stage slack 11.9 ps,
2.6 ps on `dc_read` with coupling counted twice). The run parted from run 19
at global-route repair (total -46.8 ps against -47.7), because the flow did
not repeat from the same inputs. Release 1.2 is therefore signed off by run 19
alone, until release 1.3 replaces it.

Release 1.3 is not made. Run 28 is its release run on the present RTL:
`make signoff` from a clone with an empty build, at e637fbc for every flow
stage's inputs, and `make release RUN=28` in the same clone at a2048c7
(records and documents only since e637fbc). The release passed every step:
the hand-off and its checks and faults, the north-edge pin checks, the Bus
plan document (every bus at its stations and no stage below zero with
coupling counted twice) and the pictures. The sign-off command's run had not
ended when this was written (Status), so release 1.3 waits for its verdict.
Run 25, of c80267e's RTL, gave SIGNOFF FAIL, and run 27, of the present RTL,
was not signed off before its build was lost; run 28 repeats run 27's
layout but for five threshold swaps on the feedthrough's input stage.

Run 23 (421fd00, the RTL before the mends) was the first release attempt
of 1.3. Its flow repeated byte for byte through global route in three
clones, and its ECO no longer rerouted every net, but its whole sign-off
run and `make release` were not run (run 23 record).

Run 18 (5472087) is not a release: its verdict is SIGNOFF FAIL on slew. `make
handoff RUN=18` and `make handoff-check` passed on its build.

Release 1.0 is commit d247b64, tagged `v1.0` (run 16, SIGNOFF OPEN with slack,
electrical and faults open). Its views counted the ports' load twice, which
d84e7ce fixed.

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
| `runs/` | Run table, run records, layout pictures, and `signoff.csv`, the figures that `signoff run --record` wrote in run 19's `make signoff` |

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog 13 (the four-state reset and scan shift simulations), KLayout and the
ASAP7 platform files in `$FLOW_HOME/platforms/asap7`. `rumur` (Debian package)
is needed for `make model` only.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | The test command, run by CI, its parts side by side (`make -j6`; CI took 22 min 25 s at 6f4aa06, and the front-end sign-off alone 8 min 17 s in a clean clone at f5ec567): `signoff run --only lock,design,bench,coverage,mutants` (the goals need the layout and are judged by `make signoff`), the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check and the IR feed-point comparison, each also on a damaged input where it must fail, and the four-state reset simulation with its fault |
| `make place` | Synthesis, floorplan, power grid, pins, scan and placement into `build/flow` |
| `make cts`, `make grt`, `make route` | Clock tree with sibling leaves of small gated clocks merged, leaf buffers moved to their registers, leaf balancing, scan chains in the tree's order and repair at both corners; global route with repair on M2 to M7 at 1.10 times the platform's capacitance (slew and capacitance with a 20% margin and the scan enable free, setup to 10 ps and then to 30 ps by size and threshold alone, hold to 10 ps keeping 30 ps of setup, and delay cells on hold paths from input ports short of 20 ps), which stops below -60 ps; detailed route. Placement and clock tree mirror their cells in a session of their own, so that a run repeats |
| `make eco`, `make final` | Extraction and timing of the routed database, with the port budgets moved to those of a session of one corner (as the sign-off command times them), and clock-pin slew at TT in a session of its own; where hold or slew and capacitance miss, or a clock leaf is over 55 ps at TT, repair with buffers (a slow leaf is split in two) and a detailed route of only the nets whose pins changed and of their neighbours' nets; then threshold swaps on the extraction: faster for setup (a round that takes hold below 3 ps is given back), one step slower for hold, the driver one step faster for slew, and faster on bus stages that read under 2 ps with coupling counted twice, on the stages that the Bus plan script traces on the ECO's database (`ECO_REPAIR=0` reports only); fill, DEF, netlist, SPEF and GDS |
| `make views` | Abstract LEF, SDC and a Liberty model per corner, each corner in a session of its own |
| `make targets`, `make bus-plan` | Utilization, outline, SLVT share and bus stations on `build/flow/6_final.odb`; the Bus plan document from it |
| `make scan-shift`, `make x-reset` | Scan shift of all 12 chains on the final netlist; four-state reset simulation of the RTL and the synthesized netlist (`-fault` targets plant a fault in each) |
| `make signoff` | Rebuilds to GDS and the views, runs `signoff run signoff/iommu_ctx_msi.toml --record` on every check (figures into `runs/signoff.csv`), then the scripts above and their faults |
| `make north-pins`, `make north-pins-check` | The north-edge pin table in `doc/north_pins.rst` from a database (`DB=`), and the comparison of a database with it (`north-pins-check-fault` moves one pin and expects the miss) |
| `make handoff RUN=N`, `make handoff-check` | The hand-off views in `build/handoff` (GDS, abstract LEF, Liberty at SS and FF, a netlist without and one with the fill, decap and tap cells, SPEF, SDC per mode, Bus plan document, manifest) from the final database, and their check against the block (`handoff-check-fault` damages a view, `handoff-netlist-fault` runs the netlist check on the one with the fill) |
| `make release RUN=N` | After `make signoff`, in the same checkout: the hand-off of run N and its checks, the north-edge pin checks, the Bus plan document from the final database (it fails on a bus with negative slack when coupling is counted twice) and the layout pictures `runs/img/runN_final.png` and `runN_routed.png`, then a summary; every step runs and the target fails if one failed |
| `make model` | The two Murphi models; `make model-faults` plants a bug in each and expects it to be found |

Make `build/` a link to a folder under `/var/cache` before the first run. The detailed router runs on `ROUTE_THREADS` (14 unless given), the rest of the flow on `NUM_THREADS`. The
sign-off command checks the design's timing, layout and function itself; the
project's scripts cover only what it does not measure.

## Open items

- Utilization is 46.67% on run 28's final database (`make targets`),
  within the project's bar of 47% but over the specification's 46%
  (pending list; run 25: 47.68%). The run 26 trials found most of the area
  that the tree and repair add in the H-trees of small gated clocks and in
  large repair buffers, and runs 27 and 28 carry their changes: sibling leaves
  merged, a BUFx12 clock root and no BUFx16f, BUFx24 or BUFx12f in repair.
  ABC's area script would have given about 530 um2 more, but it cost 41 ps
  of setup at global route and was taken back (run 27 record).
- Clock-pin slew at TT missed in run 25 (67.3 ps on 17 registers of one
  leaf, against 60), which the flow did not read. The ECO stage now reads it
  in a typical-corner session and splits every leaf over 55 ps. The routed
  databases of runs 27 and 28 read 48.9 ps at worst, so nothing was split,
  and their ECO'd databases read the same; the sign-off's clocks check has
  not judged either. The split itself has not been through a
  detailed route to its end: on run 25's routed database it split 3 leaves,
  but that trial's route was stopped by its 2 h time-out.
- The Bus plan document's crosstalk estimate times the block again with
  every signal net's coupling counted twice. It failed `make release` in
  run 25 (device-context read -30.2 ps, header bus -7.0 ps) and would have
  failed it in run 27 on the feedthrough's input stage (-3.2 ps), whose
  hold delay cells leave little setup. The ECO's threshold swaps now time
  the bus stages so and swap the worst stage's cells one threshold faster
  until each holds 2 ps. In run 28 five swaps took that stage to +5.2 ps,
  and the least stage with coupling counted twice is the device-context
  read at +5.0 ps. The swaps cannot help a stage whose path has no cell
  left to swap, and wider spacing or another layer has not been tried.
- Freedom from deadlock in the miss buffer is argued, not proved. The order
  mend first opened two hangs (a first-stage MSI waiting behind an older
  write of its device that needed a candidate entry held by such MSIs),
  which the later changes closed and the fsr run now drives in three
  shapes. The argument for the rest is in the specification (the miss
  buffer's marked entries): MSIs never wait behind a marked entry, and
  entries that are not marked never need a candidate entry.
- A write that went back to the miss buffer marked as known to go north is
  decided again on replay with the tables as they are then. If an
  invalidation and a table change turn it into a direct MSI, younger MSIs
  of its device may have passed it.
- Headers are held back in every cycle after a ready replay found no room
  for its class, reads included, which costs some header throughput only
  under congestion.
- After a core reset too short for the management side to see, the core
  performs a pending register write a second time. A read returns the value
  the register held when the core first took it (Interface specification,
  section Reset of one domain).
- A device context with DC.tc.SADE or DC.tc.GADE set, which the RISC-V
  IOMMU specification makes misconfigured without hardware A/D updates, is
  used as it is. The handling of MSI PTEs with C = 1 is not written in the
  Interface specification (they are decoded as with C = 0, without the
  reserved-bit check).
- The Requirements bound the MSI path at 12 cycles for a header without a
  process ID whose device context and MSI PTE are cached. The design meets it
  only for such headers whose first stage is Bare (11 cycles). A device with
  first-stage translation on needs the translation block's first-stage result
  before its address is known to be guest-physical: 20 cycles of the block's
  own plus the translation block's response, 21 cycles with the bench's model
  answering in the cycle after the context, the earliest the Interface
  specification allows. This is a miss against the requirement, which holds
  over the plan. The specification (section First-stage MSI latency floor)
  derives, edge by edge, the fewest cycles that these serial lookups and the
  north edge's 650 ps budgets allow on this path: 15, so the bound cannot be
  met here without a change of architecture. The present design sits 6 cycles
  above that floor (2 at the result handshake, 1 into the reserved slot, 3 in
  slot stages that a result does not use). The floor is derived by reading the
  RTL, and no RTL was changed.
- Margins are thin, and closure before the ECO is not reached. Run 28's
  routed database, like run 27's, read setup +1.3 ps at SS, hold -1.3 ps at SS on one port
  path, and 12 slew misses up to 381.6 ps; its ECO added 136 cells and 20
  threshold swaps gave setup +5.3 ps and hold +7.3 ps by the flow's
  figures, and the sign-off's slack check read hold +4.4 ps at SS on the
  same port path (run 25: -18.2 ps of setup, -10.1 ps of hold and 157
  cells before its ECO). Hold at FF lost 10 ps from global route to the
  routed database in runs 27 and 28 (10 to 15 ps in
  runs 21, 23 and 25), as much as the flow's 10 ps margin.
- Routing is slow. Detailed routing took 51 minutes on 14 threads in run 28
  (2 h 3 min on 8 in run 27, with the same result), with 63,589 violations
  after its first pass. The ECO's incremental route stops on pins without an
  access point (DRT-1231): twice in runs 27 and 28, on the same pins, so
  run 28's ECO stage took 1 h 4 min (run 27: 2 h 35 min). Every pin of these stops, in runs 25 and 27,
  crosses a line of the router's 3.99 um work-box grid of its iteration, and
  those of run 27 have their only stored access point on the other side
  (five of the six are the 1.04 um scan-enable pin of SDFHx1). Which such pins stop a route cannot be listed ahead, and the ECO
  clears only the net of each pin that stopped one. The nets of neighbouring
  cells, which the ECO clears against such stops, raised the first
  iteration's violations from 900 (run 25) to 13,263 (run 27 record,
  section Cause of the DRT-1231 stops).
- Until 421fd00, sessions with both corners loaded gave the ports their
  delays against another register clock pin than the sign-off command,
  which loads one corner at a time: on run 21's final database the flow read
  setup +5.1 ps where a slow-corner session reads -0.4 ps (the feedthrough's
  input stage). The ECO and final stages now move those delays to the
  single-corner pins (run 23 record, section Port budgets with one corner
  and with two). The clock-tree and global-route stages do not yet, so their
  port repairs are judged up to 5.5 ps (setup) off on that database.
- The cell count is about twice the planned 50,000. The reserved buffers that
  the pipeline needs (context store, MSI write FIFO, candidate table, miss
  buffer, fill buffers, walk-request queue, tracker entries) hold about 25,600
  flops. `MRIF_TRACKER_ENTRIES` is 8, the smallest value accepted.
- The kit has one extraction model, so one SPEF serves both timing corners in
  the flow, the sign-off and the hand-off.
- Scan shift timing is left to static timing, since the shift simulation has no
  delays.
