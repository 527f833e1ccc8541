Flat timing of the placed top
=============================

The top's placement reported +81.2 ps at the slow corner with the banks as
their Liberty views. The flat timing check, which links the top with each
bank's netlist, read the same placed databases (commit ``91581b5`` scripts,
placement from ``ed85b8f``) with estimated parasitics and no clock tree:

.. code-block:: text

   func slow setup  WNS -139.7 ps  TNS -71347 ps
   func fast hold   WNS  -11.6 ps
   shift fast hold  WNS   -1.1 ps

Every setup miss ran from ``u_bankN/trk_ready`` through the tracker's update
decision (``slot_free``, ``response_accept``, ``close``) into the 64 query
records. The bank's placed view had counted its 304 ps of internal clock
latency out of each output arc, so with ideal clocks at the top the view put
``trk_ready`` about 290 ps earlier than the bank's netlist does, and the
top's own placement saw no miss.

The tracker now frees its update slot on the cycle after a transfer, so the
banks' ready reaches only the slot's own register (commit ``446f56f``). The
fast-corner hold misses are at SRAM data inputs and were left to the clock
tree stage's hold repair. The view's optimism goes away once the banks' views
are written from their routed databases and the top's tree is balanced to
them.
