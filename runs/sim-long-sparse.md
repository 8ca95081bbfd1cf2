# Top-level testbench with the sparse reference tables

`make sim-long` was run on a copy of commit cbd84d7 (Verilator, 90 MHz engine
clock). It loads the sparse IPv4 table (16,384 /24s over 1,024 /16 regions),
the sparse IPv6 table (8,192 /64s numbered by VLAN ID) and a few SRAM tails
through the host port, 38,879 table commands in all, and runs every scenario
with 20,000 requests for each traffic scenario.

```
PASS load_tables: 38879 commands, 0 batches sent again, 2 key training bursts
PASS ipv4_only: 20000 sent, 20000 answered, 0 dropped, ... max latency 769 ns
PASS ipv6_on_chip: 20000 sent, 20000 answered, 0 dropped, ... max latency 1497 ns
PASS ipv6_tails: 20000 sent, 20000 answered, 0 dropped, ... max latency 1515 ns
PASS mixed_stalls: 40000 sent, 40000 answered, 0 dropped, ... max latency 1515 ns
FAIL both_links: 1 errors, relock not seen, 14 key bursts, 1 result bursts, ...
tb: failed (22 passed, 1 failed, exit 1)
```

Every answer matched the model and the plain search, and the longest answer
took 2.22 µs (in the scenario that trains the result link during traffic).
The one failure is the both-links case, which is a listed miss (review row
R17). This run is not part of CI, because the load alone takes 13 ms of
simulated time.

## Second run

`make sim-long` was run again on a copy of commit ca838b9, after the
scheduler's two-phase command cadence and the both-links change. Every
scenario passed (`23 passed, 0 failed`), including `both_links`. `make
sim-icarus` on the same copy also passed (`3 passed, 0 failed`).
