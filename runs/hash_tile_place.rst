hash_tile placement: reset into the clock-gate enables
======================================================

The first placed tile (three ways, ORFS synthesis then our floorplan, grid and
placement stages, repair at SS and FF) missed the clock by 71 ps at SS in func.

.. code-block:: text

   setup_wns_ps -71.3
   setup_tns_ps -5742.4
   hold_wns_ps 9.8
   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint:   u_config.g_seed[1].u_gate.u_icg/ENA

All 132 failing endpoints were clock-gate enables or the read-data register.
The configuration node ANDed each write strobe with ``rst_n``, so that a write
reaching its write stage on the reset edge would be dropped. The tile's
``rst_n`` arrives 600 ps into the cycle (its input budget), which left about
150 ps for the AND, the address compare and the spread to 120 clock gates
across the mask field, whose enables also need 61 ps of setup. The read mux
took the raw 7-bit address, which fanned out to about 3,700 mux inputs through
three buffer levels before any mux logic (-38 ps).

Two fixes went into the RTL at commit 46d2de7. The interface leaves open
whether a write at the reset edge lands, so the strobes are no longer gated by
``rst_n``. The read address is predecoded in S2 into a one-hot group of eight
words and a one-hot word (24 flops), so S3 holds only the AND-OR of the
words. ``WAYS`` went to 2 in
the same commit (see the record of the first synthesis).

==================== ================= =================
Figure               3 ways, before    2 ways, after
==================== ================= =================
Synthesized cells    29,203            21,304
Placed cells         30,878            22,584
Core (um)            126.3 x 62.6      109.6 x 55.1
WNS at SS (ps)       -71.3             +0.7
TNS at SS (ps)       -5,742            0
Hold WNS at FF (ps)  +9.8              +10.1
==================== ================= =================

The worst path is now the ``rst_n`` port into the predecoded read group
register, met by 0.7 ps with ideal clocks. The clock tree and the tile's
``rst_n`` budget decide whether it holds; nothing was routed in these runs.
