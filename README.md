# Ambergris-LSU

Ambergris-LSU is the load address-generation and L1 data-access cluster of a
wide out-of-order server core, in ASAP7 at 800 MHz. It accepts three loads a
cycle from the scheduler, forms their 48-bit virtual addresses, sends them to
the neighbouring tag and DTLB block, and queues each load in one of eight bank
partitions selected by address bits 5:3. Each bank holds 8 KB of the 64 KB,
8-way data array with SEC-DED check bits, picks the oldest ready load of its
queue together with a partner to the same line, and returns up to two results
a cycle. A return crossbar places the results on three 64-bit writeback ports,
with a wakeup exactly two cycles ahead of each result. An AHB-Lite slave on a
separate fabric clock gives access to configuration, counters and the ECC log.

The design is one top level, `lsu_cluster`, and eight copies of one hardened
bank partition, `lsu_bank` (instances `u_bank0` to `u_bank7`), each with seven
SRAM macros.

![lsu_cluster after placement](doc/images/lsu_cluster_placed.png)

*`lsu_cluster` after placement (run R02): two rows of four banks, the north
row mirrored, with the spine between them.*

## Status

Both levels are placed on their designed floorplans and meet setup at the
slow corner after placement. The bank has also been taken through its clock
tree, routing and GDS with no routing marker, but misses setup by 77.5 ps at
SS after extraction, in its pick loop. The top has no clock tree or routing
yet, and no level has had a full sign-off run, so the design is **not signed
off**. The function checks of the sign-off
command (design, bench, coverage and mutants) pass at both levels. The
placement figures come from run R02 on the RTL of commit `b3730f3` with the
flow of commit `ad56ebd`, and the routed bank figures from run R03 on the
same RTL with the flow of commit `73d241d`; the bench, coverage and mutant figures come from
the CI run of commit `f3b7842`. Run records are in `runs/`.

The targets of the specification are listed below against what has been
measured so far.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels; lines 99.5%, branches 99.3%; 27 of 30 and 19 of 20 mutants caught | `signoff run --only bench,coverage,mutants` |
| Core clock at SS, setup | 1.25 ns, 35 ps uncertainty, 5% OCV | bank -77.5 ps routed (flow's extraction); top +4.5 ps after placement | R03; R02, estimate: no tree, no routing |
| Placed setup slack at SS | no worse than -62 ps | met at both levels | R02 |
| Hold at FF | 10 ps uncertainty | bank +9.6 ps routed; top not judged before its clock tree | R03 |
| Queue entries | 16 to 32 | 26, giving 20,006 synthesized cells a bank | R01 |
| Partition utilization | 52% | 51.0% placed | R02 |
| Channels between partitions | at most 12 um | 12.0 um | R02 |
| Top outline ratio | about 2.5:1 | 2.495 (595.5 x 238.7 um) | R02 |
| SLVT share of cells | at most 28% | bank 11.6%, top 12.7% | R02, `make check-vt` |
| Static IR drop | 1.0% bank, 2.0% top | not run | open |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Sign-off of both levels | SIGNOFF PASS | not run in full | open |

## Open items

- The routed bank misses setup by 77.5 ps at SS (52 endpoints, all in the
  pick loop into the SRAM address and enable pins). The global-route
  estimate was 60 to 80 ps more optimistic than extraction on those
  endpoints, so the next run repairs with a larger setup margin (R03).
- The top's clock tree and routing, abstracts from the routed bank, and the
  full sign-off of both levels have not been run, so sign-off timing, IR
  drop, DRC and LVS are open. The flow's own drop estimate for the bank,
  with default activity and no macro power, reads 5.4% against its 1.0%. Flat timing across both levels, the scan shift
  simulation and the report of skew at port registers are not written yet.
- The bank abstract used by the top is written from the placed bank with
  ideal clocks, so every top-level timing figure is an estimate.
- The thinnest placed path at the top (+4.5 ps) runs from the last flop of a
  scan chain to its `scan_out` port on the east edge, timed in functional
  mode.
- Top-level size: the plan estimated about 12,000 cells at the top. The first
  synthesis gives 23,430, mostly in the eight conflict buffers, the return
  crossbar and the registers, and the planned size is corrected to it.
- Three of the 30 drawn mutants stay uncaught at each level. Most change a
  bank output that the top never reads, or the merge of a late pair, which
  the specification allows but does not require. Two at the top could be
  shown by cases with a particular entry order that the bench lacks.

- The Murphi models found four faults in the slot and write rules (design
  review P1 to P4): a buffered load that can wait without bound, a stalled
  lane starved by the shared priority pointer, a throttle that can free no
  slot, and a store accepted with a fill to its line. They are not fixed in
  the RTL yet and have no testbench case yet.

Every miss stands in `signoff/pending` with its figure or reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, bus plan, design review table |
| `rtl/` | SystemVerilog: `rtl/top`, `rtl/bank`, SRAM wrappers in `rtl/mem`, clock gate and synchronizers in `rtl/common` |
| `models/` | simulation models of the three SRAM macros (plain writes and bit masks) |
| `model/` | Python reference model and case generator; Murphi models in `model/murphi` |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | flow library (`flow/lib`) and per-block settings, floorplan, pins, power grid, scan and placement scripts |
| `scripts/` | own checks of floorplan, scan and Vt mix |
| `signoff/` | sign-off configuration and limits of each level, open items |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the sign-off command `signoff`, which judges every level,
and yosys (with read_slang), OpenROAD, OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs rumur from Debian.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: function checks, coverage and mutants of both levels, the latency and four-state checks, the bank through placement, early constraint checks of both levels, floorplan and Vt checks |
| `make place` | both levels from RTL through placement (`NUM_CORES`, default 8) |
| `make check-floorplan check-vt` | own checks of the placed levels |
| `make cases`, `make bench bench-run` | regenerate the test cases, build and run the bench |
| `make check-bus-plan`, `make xcheck` | measured latencies against the bus plan, four-state reset simulation |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
