short_rate_1: short packets below the stated rate
=================================================

The bench's ``test=short`` run (both directions busy) measured 124, 187 and
222 link flits per 1000 cycles for packets of 1, 2 and 3 payload flits on
commit 4b7adb3, against 500, 750 and 1000.

Two causes. On receive, the widen kept a packet record from the read start
until the fabric took the last beat, with only two records and four
512-bit slots, and a one-word beat used a whole slot. On transmit, refused
lookups collapsed to one every eight cycles, and returns owed to a peer
were held back while a packet to that peer waited for credit, so each side's
returns waited on the other's.

The widen now stores eight single words and eight records, and ``nap_pkt``
looks up in the first word's cycle, retries by count and releases a packet
in its grant cycle (commit 17c8dac). The fabric limit was found on the way:
each packet needs a beat and a fabric port takes one beat per clk_div4
cycle, which the plan now derives.

.. list-table::
   :header-rows: 1

   * - payload flits
     - 1
     - 2
     - 3
   * - before
     - 124
     - 187
     - 222
   * - after
     - 500
     - 750
     - 1000
   * - stated
     - 500
     - 750
     - 1000

The receive path grew 5.9% (6,010 to 6,364 um2 in a unit synthesis). The
fan-in run (three sources on three VCs) stayed at 963 and the workload at
1000. Packets of 3 to 8 flits on mixed VCs still reach only 778 to 959 of
their fabric limit in the receive unit bench, because their first banks
are unrelated; that is listed as open.
