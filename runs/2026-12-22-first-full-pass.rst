First full pass (full1, depth 4)
================================

The first netlist went through the whole flow to GDS and through a complete
sign-off run, in both modes and at SS, TT and FF. The RTL was that of commit
08cd6e9 at depth 4. The flow was the first version of the layout scripts,
without port buffers and with a supply grid of bare M1 rails.

Sign-off said::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 47 ports meet logic with no buffer or pad between:
            rast_ready, ring_in_ack, ring_in_addr[0], ring_in_addr[1], ...
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.3: 45 of 'Min. corner-to-corner spacing between two V1
            instances' at (88.02, 39.17) in tsu, ...; stock blocks have none
    FAIL  sdc          15 of 23 items passed
            fail driver/func: clk, ring_clk, ring_rst_n and 10 more: driven by
            BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    ERROR record       runs/signoff.csv has no row for tsu
    SIGNOFF FAIL tsu (not signed off): 25 passed; failed: drc, electrical, sdc, record

Everything else passed, slack included: setup +22.5 ps at SS, hold +9.0 ps at
FF, clock skew 21 ps, IR drop 2.91%, utilization 56.1%.

Diagnosis and fixes:

- Port buffers. The flow placed no buffer at the ports, so ports that feed
  logic rather than a flop (the rasterizer's ready, the ring inputs) failed.
  The placement stage now buffers every input and output port before global
  placement.
- V1.S.3. The 45 markers lay on columns 5.4 um apart, the pitch of the M5
  straps. Our grid reached the M5 straps from bare M1 rails through a via stack
  whose M2 landing pads are small, and the router, whose LEF rules do not hold
  V1 corner spacing, set signal V1 cuts corner to corner with them. The kit's
  own grid doubles the rails on M2, so we added M2 followpin rails and connect
  M1 to M2 and M2 to M5.
- sdc. The locked limits give no driver for the clock and reset pins, no
  budgets for the functional ports in shift and none for the scan ports in the
  functional mode. The configuration now has those entries, with the same
  driver, load and budgets as the ports' functional entries.
- record. The next clean run is recorded.

============== ======= =======
figure         full1   full2
============== ======= =======
setup WNS (ps) +22.5   +19.8
hold (ps)      +9.0    +9.9
DRC markers    45      0
port buffers   47 bad  0 bad
============== ======= =======
