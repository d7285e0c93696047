Interface
=========

This is what is seen at the ports and registers of ``demod`` and of its
slices. The function behind them is in the specification, "Eight-channel
8-VSB equalizer and trellis decoder". Releases 1.1 and 1.2 change no port, register,
budget or concurrent case. The clock gates of 1.2 are internal to the slice,
as are those of the merge FIFOs of 1.4 to the top, and their test enables
are on ``scan_en`` like those of 1.1. Release 1.3
runs ``core_clk`` at 125 MHz with the same ports, registers and concurrent
cases, and with the chip's share of each port path unchanged in ns. Its
slices hold ``sts_ready`` high through a BIST run, which releases 1.0 to
1.2.1 dropped for the whole run. Release 1.4 changes no port or register.
Its decoder follows the standard's trellis code, no byte is dropped under
the link's rule, and the register file's reset asserts just after an
``hclk`` edge. Release 1.5 clears the register file synchronously, one
``hclk`` edge later, so that the AHB outputs change only at ``hclk`` edges.

Top ports
---------

Input budgets count from the mean clock arrival at the registers. Where no
driver or load is given by the chip, every input (clocks included) is driven
by ``sg13g2_buf_4`` and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 117.5 MHz (125 MHz in release 1.3)
   * - core_rst_n
     - in
     - 1
     - core_clk
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low
   * - scan_clk
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk at the clock roots
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 20
     - scan_clk
     - chain inputs, slice k on bits 4k+3:4k, top on 19:16
   * - scan_out
     - out
     - 20
     - scan_clk
     - chain outputs, same order
   * - smp_valid
     - in
     - 8
     - core_clk
     - one sample of channel c on bit c
   * - smp_data
     - in
     - 80
     - core_clk
     - channel c on bits 10c+9:10c, signed
   * - smp_seg_sync
     - in
     - 8
     - core_clk
     - first sample of a segment
   * - smp_field_sync
     - in
     - 8
     - core_clk
     - with smp_seg_sync: a field sync segment
   * - rs_valid
     - out
     - 1
     - core_clk
     - a byte is offered
   * - rs_data
     - out
     - 8
     - core_clk
     - the byte
   * - rs_channel
     - out
     - 3
     - core_clk
     - its channel
   * - rs_sop
     - out
     - 1
     - core_clk
     - first byte of a 207-byte block
   * - rs_ready
     - in
     - 1
     - core_clk
     - the decoder takes the byte
   * - ahb_hsel
     - in
     - 1
     - hclk
     - AHB-Lite slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     -
   * - ahb_hwrite
     - in
     - 1
     - hclk
     -
   * - ahb_hsize
     - in
     - 3
     - hclk
     - only 3'b010 (word) is supported
   * - ahb_hwdata
     - in
     - 32
     - hclk
     -
   * - ahb_hready
     - in
     - 1
     - hclk
     -
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     -
   * - ahb_hrdata
     - out
     - 32
     - hclk
     -
   * - ahb_hresp
     - out
     - 1
     - hclk
     - 1 is ERROR


Samples
~~~~~~~

A sample of channel c is taken at a rising edge of ``core_clk`` where
``smp_valid[c]`` is high. The sample ports have no back-pressure. The nominal
rate is 10.762 Msymbol/s a channel, about one sample in 10.92 cycles at
117.5 MHz and in 11.62 cycles at 125 MHz. The input buffer of a channel
absorbs a rate up to 0.5% above nominal indefinitely. Framing, overflow and
early segment syncs follow the specification's segment framing rules.

Byte link
~~~~~~~~~

A byte moves at a rising edge of ``core_clk`` where ``rs_valid`` and
``rs_ready`` are both high. While ``rs_valid`` is high and ``rs_ready`` low,
``rs_data``, ``rs_channel`` and ``rs_sop`` hold. The link's outputs change only
at clock edges, in reset too. ``rs_ready`` may be low for at most 120
consecutive cycles and must be high in at least half of the cycles of any
1,024-cycle window. Bytes of one channel leave in order, and bytes of
different channels are interleaved round-robin, so their relative order is
free. A block cut short by a core reset is incomplete, and the next byte of
that channel after the reset is from a later block.

Registers
---------

Registers are 32 bits wide, on word addresses, and accessed with ``hsize`` of
3'b010 only. Another size is answered with ERROR. The slave has no wait
states, except where the outcome of a write depends on its data: a CFG write
during a BIST run, and a write to BIST_CTRL while the start conditions do not
hold, take one wait state and are then answered with the two-cycle ERROR if
they would set ENABLE or START, and with OKAY otherwise. A read of an unused
address returns 0 and a write to it or to a read-only register is ignored,
both with OKAY. While CORE_READY is low, a CFG write gets the two-cycle
ERROR without a wait state, also in the restart that ends a BIST run.
``haddr[1:0]`` is ignored. A write of 0 to BIST_CTRL does
nothing. Counters wrap.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - acc
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - 31:16 = 0x8B5D, 15:8 channels (8), 7:0 revision (1)
     - 0x8B5D_0801
   * - 0x004
     - STATUS
     - RO
     - 0 CORE_READY (core domain out of reset and RAM clear finished), 1 ALL_IDLE (every slice idle and drained, after a reset or BIST run it can rise one status update after CORE_READY), 2 CFG_PENDING (a configuration transfer is under way)
     - 0
   * - 0x010
     - BIST_CTRL
     - WO
     - 0 START, reads 0
     - 0
   * - 0x014
     - BIST_STATUS
     - RO
     - 0 BUSY, 1 DONE, 2 FAIL (any RAM), 23:4 fail flag of RAM r of slice k on bit 4 + 5k + r (r: 0 ibuf, 1 ctx, 2 to 4 dint 0 to 2)
     - 0
   * - 0x020 + 4k
     - SWITCH_k
     - RO
     - 7:0 cycles of the last switch, 15:8 most cycles since reset, of slice k
     - 0
   * - 0x100 + 16c
     - CFG_c
     - RW
     - 0 ENABLE, 7:4 MU_FF, 11:8 MU_FB, other bits read 0
     - 0x0000_0880
   * - 0x104 + 16c
     - SEGMENTS_c
     - RO
     - 15:0 segments equalized
     - 0
   * - 0x108 + 16c
     - EVENTS_c
     - RO
     - 7:0 input overflows, 15:8 discarded segments (early sync or overflow), 23:16 bytes dropped at the FIFO
     - 0


Configuration
~~~~~~~~~~~~~

A write to ``CFG_c`` updates the register at once and answers OKAY. The
register file then sends the whole configuration of the eight channels to
the core domain as one held vector. A write that lands while a transfer is
under way is sent by the next transfer, so the core domain always ends with
the last value written, though an intermediate value may be skipped. A
transfer completes within 12 ``hclk`` cycles plus 4 ``core_clk`` cycles.
``STATUS.CFG_PENDING`` is high from the write until the transfer that carries
it has completed. A START is carried by the same transfer and also sets
CFG_PENDING. A channel's step shifts take effect at its next segment
run, its enable at its next sample.

``STATUS.CORE_READY`` is high when every slice has finished its RAM clear
after reset or after a BIST run, and low in core reset, during that clear and
during the restart that ends a BIST run. A write to ``CFG_c`` is answered
with ERROR, and changes nothing, while ``CORE_READY`` is low, and when it
would set ENABLE while a BIST run is in progress. ``ALL_IDLE`` covers the slices, not the merge FIFOs. A START
clears DONE, FAIL and the flags, which read 0 while BUSY is set.

Status
~~~~~~

The core domain sends all counters and flags to the register file as one
held vector, again and again. A read returns the latest complete vector, so
a value read while its source changes is either the old or the new one,
never a mix. A read lags the core by at most 16 ``hclk`` cycles plus 4
``core_clk`` cycles.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL.START`` answers OKAY and starts a run only when
every ``CFG_c.ENABLE`` is 0, ``CFG_PENDING`` is 0, and ``STATUS`` shows
``CORE_READY`` and ``ALL_IDLE``, and no run is in progress. Otherwise it
answers ERROR and changes nothing. ``BUSY`` is set from the start until the
run and the slices' restart have finished. ``DONE`` is then set, and ``FAIL``
and the flags hold the result until the next start. A run leaves
``SEGMENTS_c``, ``EVENTS_c`` and ``SWITCH_k`` unchanged.

Resets
~~~~~~

``core_rst_n`` must be held low for at least four ``core_clk`` cycles and
``hresetn`` for at least three ``hclk`` cycles, with the clocks running.

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - core_rst_n alone
     - The link's output stage is cleared at the third ``core_clk`` edge after assertion, the rest of the core domain just after that edge. The register file is cleared at the third ``hclk`` edge after assertion, so either side can be reset first. An assertion within the setup and hold window of an edge may count from the next edge, so each outcome below can come one edge later. A transfer whose data phase is under way at the assertion, or whose address phase is accepted at the first ``hclk`` edge, completes with the old data, and a CFG write or START accepted there answers OKAY but is undone by the clear. One accepted at the second edge also reads the old value, and a CFG write or START there answers OKAY with no effect. From the third edge on, every register returns its reset value and CFG writes and START are answered with ERROR. The AHB outputs change only at ``hclk`` edges throughout. ``rs_valid`` stays low and samples are ignored. After release the slices clear their RAMs and copy the reset context (about 690 cycles), then CORE_READY rises and channels can be enabled.
   * - hresetn alone
     - The AHB interface returns to idle two ``hclk`` edges after assertion. Configuration, counters and the core domain are unchanged, and bytes keep flowing. A write whose address phase was accepted before the assertion takes effect unless it is refused, also one in its wait state.
   * - first cycle after hresetn rises
     - A transfer whose address phase is in the first ``hclk`` cycle after release is accepted and completed normally.
   * - first cycle after core_rst_n rises
     - A sample in the first cycle after release is ignored, as every sample is until CORE_READY and the channel's enable. ``rs_valid`` is low.


Concurrent cases
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - CFG write while a transfer is under way
     - the register takes the value at once, the next transfer carries it
   * - status read while its source changes
     - old or new value, never a mix
   * - several FIFOs hold bytes in one cycle
     - round-robin from the channel after the one served last, one byte a cycle
   * - ``rs_ready`` low
     - the byte holds, FIFOs fill, a full FIFO drops new bytes and counts them
   * - BIST start during traffic
     - ERROR, nothing changes
   * - enable while BIST runs
     - ERROR, nothing changes
   * - segment complete during a context switch
     - queued, run after the switch in the order of the scheduling rule
   * - samples of both channels of a slice in one cycle
     - both are accepted


Slice ports
-----------

Every slice port is on the north edge and in the ``core_clk`` domain. Every
input is registered inside the slice except ``core_rst_n`` and ``scan_en``,
which go straight to the reset tree and to the scan enables and the clock
gates' test enables. ``test_mode`` reaches no cell in the slice, since the
clock muxes and reset bypasses of test mode all stand in the top. Every
output comes from a flop. Channel 0 of the slice is its even
channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - core_clk
     - in
     - 1
     -
   * - core_rst_n
     - in
     - 1
     - from the top's reset with delayed assertion
   * - test_mode, scan_en
     - in
     - 1
     -
   * - scan_in, scan_out
     - i/o
     - 4
     -
   * - smp_valid
     - in
     - 2
     - as at the top, for the slice's two channels
   * - smp_data
     - in
     - 20
     -
   * - smp_seg_sync
     - in
     - 2
     -
   * - smp_field_sync
     - in
     - 2
     -
   * - byte_valid
     - out
     - 2
     - one byte of channel 0 or 1; at most one byte in 8 cycles on each
   * - byte_data
     - out
     - 16
     - channel 0 on 7:0
   * - byte_sop
     - out
     - 2
     - first byte of a block
   * - cfg_enable
     - in
     - 2
     - each sample is judged by the enable driven for the same edge
   * - cfg_mu_ff
     - in
     - 8
     - channel 0 on 3:0
   * - cfg_mu_fb
     - in
     - 8
     -
   * - sts_segment
     - out
     - 2
     - pulse: a segment run of the channel ended
   * - sts_overflow
     - out
     - 2
     - pulse: input overflow
   * - sts_discard
     - out
     - 2
     - pulse: an early sync or an overflow discarded a segment (a disable's discard is neither pulsed nor counted)
   * - sts_switch_done
     - out
     - 1
     - pulse: a context switch ended
   * - sts_switch_cycles
     - out
     - 8
     - its length, valid with the pulse
   * - sts_idle
     - out
     - 1
     - no segment being received, buffered or running, byte path empty, no BIST restart under way
   * - sts_ready
     - out
     - 1
     - high once the RAM clear after reset has finished, and low again only
       during the restart that ends a BIST run
   * - bist_en
     - in
     - 1
     - RAMs on their BIST ports
   * - bist_addr
     - in
     - 9
     - broadcast address
   * - bist_write
     - in
     - 1
     - write the pattern
   * - bist_read
     - in
     - 1
     - read and compare with the pattern
   * - bist_pattern
     - in
     - 1
     - solid background bit
   * - bist_fail
     - out
     - 5
     - sticky fail flag a RAM, cleared when bist_en rises


The slice restarts as after a reset when ``bist_en`` falls.
