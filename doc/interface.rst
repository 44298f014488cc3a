Interface
=========

The subsystem takes invalidation commands from the SMMU command engine, answers translation lookups from four I/O ports, takes fills from the table walker and exposes a small register block on AHB-Lite. This page gives what is seen at the ports of ``tlbi_top`` and its partitions, enough to build a testbench from. Field positions are also in ``rtl/tlbi_pkg.sv``.

Every valid/ready port transfers a word at a rising edge of its clock at which both valid and ready are high. A sender holds valid and the word stable until the transfer. Ready may rise and fall at any time and never waits for valid.

Top ports
---------

All ports not named otherwise are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, 1.0 GHz, and its asynchronous active-low reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - AHB-Lite clock, 1.0 GHz, and its reset, synchronous to ``hclk``
   * - ``ref_clk``, ``ref_rst_n``
     - in
     - 1
     - sensor reference clock, 100 MHz, and its asynchronous active-low reset
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - command link
   * - ``cmd_done_valid``, ``cmd_done_ready``, ``cmd_done_id``
     - out, in, out
     - 1, 1, 16
     - SYNC completion
   * - ``fill_valid``, ``fill_ready``, ``fill_slice``, ``fill_data``
     - in, out, in, in
     - 1, 1, 2, 128
     - fills from the table walker, ``fill_slice`` selects the slice
   * - ``lookupN_req_valid``, ``lookupN_req_ready``, ``lookupN_req_data``
     - in, out, in
     - 1, 1, 96
     - lookup requests of port N (0 to 3)
   * - ``lookupN_resp_valid``, ``lookupN_resp_ready``, ``lookupN_resp_data``
     - out, in, out
     - 1, 1, 64
     - lookup responses of port N
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp`` (1 bit), ``hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - scan chains (two per partition, one per clock domain of the top)

Commands
--------

A command is one 128-bit word on ``cmd_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 5:4
     - granule of a VA command: 0 for 4 KB, 1 for 16 KB, 2 for 64 KB, 3 is taken as 64 KB
   * - 6
     - ASID-qualified VA command
   * - 15:7
     - reserved, ignored
   * - 31:16
     - VMID
   * - 47:32
     - ASID
   * - 63:48
     - SYNC identifier
   * - 99:64
     - base VA[47:12]
   * - 119:100
     - page count minus one, in granules
   * - 127:120
     - reserved, ignored

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - entries removed
   * - 0
     - invalidate all
     - every entry
   * - 1
     - by VMID
     - every entry of the VMID, global entries included
   * - 2
     - by ASID
     - every non-global entry of the VMID and ASID
   * - 3
     - by VA range
     - entries of the VMID whose page lies in the range, as converted below. With bit 6 set, only global entries and entries of the ASID
   * - 4
     - SYNC
     - none. ``cmd_done_id`` returns the SYNC identifier when every earlier command has taken effect on every slice
   * - 5 to 15
     - reserved
     - taken as invalidate all, because over-invalidation is always safe

A range command covers ``count + 1`` granules from the base VA aligned down to the granule. The root converts it into 4 KB page numbers ``s`` (first) and ``e`` (last), with ``e`` limited to the largest page number, and then into a set range and a masked tag compare on VA[47:20]:

* When ``s[35:8]`` equals ``e[35:8]`` the walk covers sets ``s[7:0]`` to ``e[7:0]`` and compares the whole tag with ``s[35:8]``.
* Otherwise the walk covers all 256 sets, and the tag compare ignores bit ``k`` and every bit below it, where ``k`` is the highest bit in which ``s[35:8]`` and ``e[35:8]`` differ.

An entry in the walked sets whose masked tag equals the masked ``s[35:8]`` is removed if its VMID and ASID also match. A range command can therefore remove entries outside its range (over-invalidation). It never leaves an entry inside its range. The testbench's reference model uses this exact conversion.

``cmd_ready`` is registered and falls when the 128-entry command buffer and the top's two-entry command stage are full. Commands take effect in the order of the link. A command is never lost once transferred, except by ``rst_n``.

SYNC completion
---------------

Each SYNC returns its identifier on ``cmd_done_*``, in command order. It completes only when, on every slice, every earlier invalidation has finished its walk, every fill that could restore a removed entry is discarded, and every lookup response that was read from the arrays before the last valid-bit clear has been taken by its port. Several SYNCs can be outstanding, and ``cmd_done_ready`` can hold completions back for any time. Completions leave at most one every second cycle. While completions are held, commands continue to be taken until internal storage is full.

``lookupN_resp_ready`` must never wait for a SYNC completion, or the two can deadlock.

Lookups
-------

.. list-table::
   :header-rows: 1

   * - ``lookupN_req_data`` bits
     - field
   * - 35:0
     - VA[47:12]
   * - 51:36
     - VMID
   * - 67:52
     - ASID
   * - 83:68
     - request identifier, returned in the response
   * - 95:84
     - reserved, ignored

.. list-table::
   :header-rows: 1

   * - ``lookupN_resp_data`` bits
     - field
   * - 0
     - hit
   * - 3:1
     - permissions of the entry (zero on a miss)
   * - 7:4
     - attributes of the entry (zero on a miss)
   * - 43:8
     - on a hit PA[47:12]. On a miss bits 23:8 carry the slice's current generation and bits 43:24 are zero
   * - 59:44
     - request identifier
   * - 63:60
     - zero

Each slice is a 4-way cache of 256 sets indexed by VA[19:12], for 4 KB pages. A lookup hits when a valid entry in its set has the VA[47:20] tag, the VMID, and either the global bit or the ASID of the request. If several ways hit, which can happen after two fills of one page, the lowest-numbered way gives the response. Responses leave each port in request order.

A hit or a miss takes 4 cycles pin to pin when no walk or fill runs and no earlier response waits at the port: a request transferred in cycle c has its response valid on the port from cycle c + 4. With walks and fills running a lookup takes at most 7 cycles when the response port has been ready from the request's own cycle on. A lookup taken in the last cycle of a response stall can take 8, because the response buffer is still full. ``lookupN_req_ready`` is registered. A slice serves one lookup per cycle with no walk and no fill waiting, and at least one every second cycle during a walk.

Fills
-----

.. list-table::
   :header-rows: 1

   * - ``fill_data`` bits
     - field
   * - 35:0
     - VA[47:12]
   * - 51:36
     - VMID
   * - 67:52
     - ASID
   * - 68
     - global
   * - 104:69
     - PA[47:12]
   * - 108:105
     - attributes
   * - 111:109
     - permissions
   * - 127:112
     - generation, copied from the miss response that started the walk

``fill_slice`` selects the slice. ``fill_ready`` is registered and is shared by all four slices, so a slice that cannot take its fill stops fills to the others. A fill passes the top's fill stage and the slice's station, one cycle each, into the slice's fill buffer, and each of the three holds two fills. A fill at the front of the fill buffer is written or discarded within 4 cycles. Every transferred fill is either written or discarded. A written fill takes the first invalid way of its set, or the pseudo-LRU way when all four are valid, and replaces what was there. The testbench sees a written fill only through later lookups.

Each set has a 3-bit tree pseudo-LRU, cleared by ``rst_n``. Bit 0 chooses between ways 0 and 1 (0) and ways 2 and 3 (1), bit 1 chooses way 0 (0) or way 1 (1), and bit 2 chooses way 2 (0) or way 3 (1). A hit, in its way-select cycle, and a written fill, in its write cycle, set the bits on their way's path to point away from that way. When a hit and a fill update one set in one cycle, the fill's update is kept. The victim of a fill is the lowest invalid way, or the way that the bits point to when all four are valid.

The table walker must follow two rules:

* A fill must arrive within 32,768 ``clk`` cycles of the miss response whose generation it carries.
* A fill's generation must have been returned by that slice before the walk's first table read. A miss that returns a newer generation than a walk already open for the same page must start a new walk, not join the open one.

Generation and discards
-----------------------

Each slice counts the invalidation messages that its walker has taken (SYNC is not counted) in a 16-bit generation, which a miss response returns. A miss returns the generation at the end of the cycle in which its tag data arrives, counting a message taken in that cycle. A fill is discarded when:

* its generation differs from the slice's generation in its array-write cycle, where the generation already includes a message taken in that cycle, or
* it arrives within 32,768 cycles after ``rst_n`` ends, including the initial reset.

Any invalidation therefore discards every fill in flight on that slice, whatever its VMID.

To keep a port from starving while unrelated invalidations stream in, a slice counts consecutive generation discards. When the count reaches the discard limit (register ``FILL_CTRL``, default 4) the count restarts, and the walker takes no new message until a fill is written or the hold timeout (``FILL_CTRL``, default 32 units of 64 cycles) ends. A hold lasts exactly timeout x 64 cycles from the cycle after the discard that starts it, unless a fill is written first. A timeout of 0 starts no hold, and the count restarts. With a limit of 0 no hold starts, but discards are still counted (up to 15), so writing a limit at or below the count starts a hold at once. During the hold the slice's tree credits run out and the root stops that slice's traffic, so a SYNC can take up to the hold timeout longer.

Collisions
----------

Each slice's arrays do one thing per cycle: a walk read, a lookup read or a fill write. The outcomes where requests meet are fixed:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - lookup and walk on one set
     - the walk gets every second cycle while it runs. A lookup that read the arrays before the walk cleared an entry may hit that entry. Its response must still be taken before the next SYNC completes
   * - lookup and fill on one set
     - a lookup that reads after the fill's write cycle sees the new entry. One that reads before does not
   * - fill and walk on one valid bit in one cycle
     - the walk clears only a way that is valid in its data cycle. A fill that replaces a valid matching entry in that cycle loses to the clear, and a fill into a way that was invalid is kept even if the old tag in that way matches
   * - fill against an accepted invalidation
     - the fill is discarded if the walker took any invalidation after the fill's miss response, even in the fill's write cycle
   * - fill waiting with lookups waiting
     - a waiting fill takes the next cycle that is not a walk cycle, and fills and lookups then alternate
   * - SYNC against outstanding walks and held responses
     - as given under SYNC completion
   * - two fills of one page
     - both are written by the victim rule, so the second replaces the first only when the bits point at its way, and the lowest way that holds the page answers lookups
   * - lookups of different ports
     - independent, because every port has its own slice

Registers
---------

The register block is an AHB-Lite slave on ``hclk`` with zero wait states and an OKAY response to every transfer. Only word accesses are defined. Addresses are decoded on ``haddr[7:2]``. Writes to read-only or unmapped addresses are ignored and reads of unmapped addresses return zero. A read in the cycle after a write to the same register returns the new value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x544C4201
     - constant
   * - 0x04
     - ``FILL_CTRL``
     - RW
     - 0x00002004
     - [3:0] discard limit, [15:8] hold timeout in units of 64 ``clk`` cycles
   * - 0x08
     - ``SENSOR_CFG``
     - RW
     - 0x00000001
     - [0] sensor enable, [3:1] strobe interval (2^(interval + 4) ``ref_clk`` cycles), [7:4] trim
   * - 0x0C
     - ``SENSOR``
     - RO
     - 0x80000000
     - [11:0] temperature code, [25:16] droop code, [31] stale
   * - 0x10
     - ``CMD_STATUS``
     - RO
     - 0
     - [15:0] commands written into the command buffer, which leaves out commands still waiting in the top's two-entry command stage while the buffer is full. [31:16] SYNCs completed, each counted when all four slices have acknowledged it, which can be before ``cmd_done_*`` transfers it. Both wrap
   * - 0x14
     - ``BUSY``
     - RO
     - 0
     - [7:0] command buffer level (128 reads as 0x80), [11:8] slice walker busy, [15:12] slice fill hold
   * - 0x20 + 4N
     - ``SLICEN_FILLS``
     - RO
     - 0
     - [15:0] fills written, [31:16] fills discarded, both wrapping

``FILL_CTRL`` reaches the slices in ``clk``, and ``SENSOR_CFG`` reaches the sensor in ``ref_clk``, a few cycles of the receiving clock after the write. Read-only registers are snapshots of the ``clk`` side, renewed continuously, so a read can be up to about 20 ``hclk`` cycles old. While ``clk`` is in reset, ``CMD_STATUS``, ``BUSY`` and ``SLICEN_FILLS`` read zero, after the usual snapshot delay, and ``SENSOR`` keeps its value.

Sensor
------

The thermal and droop sensor runs on ``ref_clk``. When enabled it measures every 2^(interval + 4) reference cycles, drives new codes and pulses ``strobe`` for one reference cycle. The readout captures the codes on the strobe and passes them into ``clk``. ``SENSOR`` shows the last captured codes. Until the first capture after power-up or after a reset of ``ref_clk`` or ``hclk`` it reads exactly 0x80000000 (stale). A capture within about three ``ref_clk`` cycles of the end of an ``hresetn`` can still leave it stale, and the next capture clears it.

.. list-table::
   :header-rows: 1

   * - sensor pin
     - dir
     - use
   * - ``ref_clk``
     - in
     - reference clock
   * - ``cfg[7:0]``
     - in
     - ``SENSOR_CFG`` bits 7:0, 0.8 ns setup and 0.3 ns hold
   * - ``temp_code[11:0]``, ``droop_code[9:0]``, ``strobe``
     - out
     - 1.2 ns after ``ref_clk``
   * - ``VDD``, ``VSS``
     - supply
     - digital side, from the core grid
   * - ``VDDA``, ``VSSA``
     - supply
     - analog side, from their own bumps, 1.5 mA

Resets
------

Each domain has its own reset, and a reset of one domain leaves the other two running.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Empties the command buffer, queues, stations and fill paths, clears every valid bit and the generations, drops outstanding SYNCs without completion and drops lookups in flight. Every slice discards fills for 32,768 cycles after the reset ends. Status counters return to zero. ``FILL_CTRL`` is sent again from ``hclk``, and the last sensor codes are sent again from ``ref_clk``.
   * - ``hresetn``
     - Returns the registers to their reset values. The ``clk`` copy of ``FILL_CTRL`` and the ``ref_clk`` copy of ``SENSOR_CFG`` follow, and ``SENSOR`` reads stale until the next capture.
   * - ``ref_rst_n``
     - Marks the sensor codes stale until the next capture. ``SENSOR_CFG`` is sent again from ``hclk``.

``rst_n`` and ``ref_rst_n`` may fall at any time and are synchronized inside the top. Every ``clk`` port is idle (every ready and valid output low) from the sixth ``clk`` edge after ``rst_n`` falls until after ``rst_n`` rises. Before that edge, and from power-up, the outputs are undefined, and a transfer may be lost or may be a spurious one that you must ignore. After ``rst_n`` rises the ready outputs rise within 8 cycles, and a transfer in the first cycle of ready is taken. ``hresetn`` is sampled at ``hclk`` edges, and a transfer in the first ``hclk`` cycle after it rises is taken. A reset of any length, down to one cycle of its own clock, reaches the other domains: the crossing holds its indication until the other side has acknowledged it, and register writes made meanwhile are sent after that.

Partition ports
---------------

Every partition port is registered inside the partition, with two exceptions. The ready inputs ``lookup_resp_ready`` and ``cmd_done_ready`` reach their output registers through one gate level, because a registered ready could not keep one response a cycle flowing. ``lookup_resp_ready`` also reaches the slice's arbiter through its count of lookups past the arrays, because a response frees its place in that count in the cycle the port takes it. ``rst_n`` drives the synchronous resets directly, so that the root and the slices enter and leave reset on the same edge.

.. list-table::
   :header-rows: 1

   * - ``tlbi_slice`` port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the synchronized reset from the top
   * - ``lookup_req_*``, ``lookup_resp_*``
     - 
     - as the top
     - this slice's lookup port
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 128
     - this slice's fills
   * - ``tree_valid``, ``tree_data``
     - in
     - 1, 108
     - tree messages
   * - ``tree_credit``, ``tree_sync_ack``
     - out
     - 1, 1
     - one pulse for each message taken from the message FIFO, and for each SYNC finished
   * - ``config_discard_limit``, ``config_hold_timeout``
     - in
     - 4, 8
     - from ``FILL_CTRL``
   * - ``status_fill_count``, ``status_discard_count``, ``status_busy``, ``status_hold``
     - out
     - 16, 16, 1, 1
     - to the registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

.. list-table::
   :header-rows: 1

   * - ``tlbi_root`` port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronized reset
   * - ``cmd_*``, ``cmd_done_*``
     -
     - as the top
     - command link and SYNC completion
   * - ``tree_valid``, ``tree_slice``, ``tree_data``
     - out
     - 1, 4, 108
     - one message a cycle, ``tree_slice`` one-hot
   * - ``tree_credit``, ``tree_sync_ack``
     - in
     - 4, 4
     - one bit per slice. A credit and an acknowledgement of one slice may arrive in the same cycle
   * - ``status_cmd_count``, ``status_sync_count``, ``status_buffer_level``
     - out
     - 16, 16, 8
     - to the registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

Tree messages
-------------

.. list-table::
   :header-rows: 1

   * - ``tree_data`` bits
     - field
   * - 0
     - SYNC
   * - 1
     - invalidate all
   * - 2
     - compare ASID
   * - 3
     - with bit 2, global entries match whatever their ASID
   * - 19:4
     - VMID
   * - 35:20
     - ASID
   * - 43:36
     - first set
   * - 51:44
     - last set
   * - 79:52
     - VA[47:20] tag
   * - 107:80
     - tag mask, a one for each compared bit

A walk message removes, in sets first to last, every valid entry with ``(tag ^ message tag) & mask`` zero, the message's VMID, and, when bit 2 is set, either the message's ASID on a non-global entry or, when bit 3 is also set, the global bit. By VMID is a walk of all sets with a zero mask, by ASID the same with bit 2, and by VA range bit 2 and bit 3 as the command's bit 6. Each slice holds 8 messages, the root starts with 8 credits for each slice, and a credit returns when the slice's walker takes a message.

Every field that a message's kind does not use is zero: the ASID when bit 2 is clear, the tag unless the message is a range, and every field but bit 0 of a SYNC or bit 1 of an invalidate-all. While ``tree_valid`` is low, ``tree_slice`` is zero.
