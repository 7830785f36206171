Beetlehead-LSP interface
========================

Beetlehead-LSP takes the demodulation samples of up to sixteen photodiode spot pairs from the ADC front end and the
stage position from the encoder receiver, and delivers one 96-bit result for each spot and measurement window. This
page gives what you see at the ports and in the registers, in enough detail to verify the block from outside. The
arithmetic that turns samples into heights is in the Beetlehead-LSP specification, section Arithmetic.

All times below are in rising edges of ``clk_core`` unless they name ``pclk``. "Edge t" means the rising edge at which
a port is sampled or a registered output changes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 133 MHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``adc_valid``
     - in
     - ``clk_core``
     - one sample pair is on ``adc_spot``, ``adc_sample_a`` and ``adc_sample_b``
   * - ``adc_spot[3:0]``
     - in
     - ``clk_core``
     - spot index of the pair
   * - ``adc_sample_a[15:0]``, ``adc_sample_b[15:0]``
     - in
     - ``clk_core``
     - channel A and B samples, two's complement
   * - ``enc_valid``
     - in
     - ``clk_core``
     - one encoder sample is on ``enc_x``, ``enc_y`` and ``enc_z``
   * - ``enc_x[31:0]``, ``enc_y[31:0]``, ``enc_z[31:0]``
     - in
     - ``clk_core``
     - stage position, two's complement
   * - ``res_valid``
     - out
     - ``clk_core``
     - a result is on ``res_data``
   * - ``res_ready``
     - in
     - ``clk_core``
     - the receiver takes the result in any cycle where ``res_valid`` and ``res_ready`` are both high
   * - ``res_data[95:0]``
     - out
     - ``clk_core``
     - result, see Results
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[13:0]``
     - in
     - ``pclk``
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - transfer end and error
   * - ``scan_en``
     - in
     - static
     - scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - static
     - test mode, low in functional operation
   * - ``scan_in[7:0]``
     - in
     - scan clock
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan clock
     - scan chain outputs, low in functional operation

Every input except ``res_ready`` is registered at its pin, and every output comes from a register. ``res_ready`` acts
in the cycle in which it is high, so a result is taken exactly once.

Sample input
------------

The ADC front end sends spots 0 to ``NUM_SPOTS`` - 1 in ascending cyclic order, at most one pair in each cycle, with
any number of idle cycles between pairs. ``NUM_SPOTS`` is a build parameter (see the register ``INFO``). A window is
``N`` rounds of all spots, where ``N`` is the register ``WINDOW`` as it was when the window's first sample arrived. The
window closes with the ``N``-th sample of spot ``NUM_SPOTS`` - 1, its last sample, and the next window starts with the
next sample tagged 0.

While ``CTRL.ENABLE`` is low, samples are ignored. A window starts at the first sample tagged 0 after ``ENABLE`` is set.
A sample whose tag is not the one expected, or is ``NUM_SPOTS`` or higher, breaks the order. The open window is then
abandoned, ``STATUS.SEQ_ERR`` is set, the breaking sample is dropped, and the intake waits for the next sample tagged 0.
Clearing ``ENABLE`` abandons the open window in the same way, without setting ``SEQ_ERR``. While no window is
open, samples with other tags are dropped and don't set ``SEQ_ERR``. No result of an abandoned
window is ever delivered, and it has no effect on later windows.

Encoder input
-------------

The encoder receiver sends one sample every 16 cycles. Every sample is written into a delay line of 256 entries.
Samples exactly 16 cycles apart form a regular run. A sample at any other distance from the one before starts a new
run and sets ``STATUS.ENC_GAP``. The first sample after a core reset starts a run without setting ``ENC_GAP``. The
position of a window is interpolated from the run as described in the
specification, section Position. Two encoder samples less than 4 cycles apart are outside this contract.

Results
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``x``
     - interpolated X at the window's centroid, 0 when the position is invalid
   * - 63:32
     - ``y``
     - interpolated Y, 0 when the position is invalid
   * - 87:64
     - ``height``
     - calibrated height plus Z less ``ZREF``, saturated to 24 bits, two's complement
   * - 91:88
     - ``status.spot``
     - spot index
   * - 92
     - ``status.low``
     - the spot's sum was at or below ``LOW_LIMIT``
   * - 93
     - ``status.sat``
     - the quotient, a Horner step or the height saturated
   * - 94
     - ``status.pos_invalid``
     - no valid position for this window
   * - 95
     - ``status.lost``
     - one or more results were dropped at a full buffer since the one delivered before this one

The results of a window leave in spot order. Results are written into a 256-entry result buffer, ahead of a two-entry
output stage. When the buffer is full, a new result is dropped, ``STATUS.OVERFLOW`` is set, and the next result that is
written has ``status.lost`` set. A result taken at the port at edge t makes room for a result written from edge
t + 1 on.

Spot mask
~~~~~~~~~

From engineering change 1 on (``INFO.REVISION`` = 1), the register ``SPOT_MASK`` removes the results of the spots
whose bits are set, for example spots that fall outside the wafer edge. A masked result is not written into the
result buffer. It never reaches the port, takes no buffer entry, and sets neither ``STATUS.OVERFLOW`` nor
``status.lost``, even when the buffer is full. A result that is dropped at a full buffer still sets ``status.lost`` on
the next result that is written, and a masked result in between leaves that flag as it is. Every other result keeps
its buffer write edge ``w + 28 + 4k``, its order and its content. With ``SPOT_MASK`` at 0 every result and every
port behaves exactly as in release 1.3. Only ``INFO.REVISION`` and the answer at 0x0020, which ended with
``apb_pslverr`` before, tell the two apart.

Each result uses the value of ``SPOT_MASK`` at the edge at which it would be written into the result buffer
(``w + 28 + 4k``). The core carries out a write to ``SPOT_MASK`` within the APB transfer, so a result whose write edge
comes before the transfer starts uses the old value, a result whose write edge comes after ``apb_pready`` uses the new
value, and a result in between uses one or the other, never a mix. The mask changes at one edge, so the results
written during the transfer switch from the old value to the new one once, in write order. To change the mask between
windows, write it after the last result of one window is written (``w + 28 + 4 x (NUM_SPOTS - 1)``) and before the
first result of the next. Clearing ``ENABLE`` doesn't stop the results of a window that has closed.

Result timing
~~~~~~~~~~~~~

Let edge ``w`` be the edge at which the window's last sample is taken from the port. Spot ``k`` of the window is
written into the result buffer at edge ``w + 28 + 4k``, whatever the spacing of the window's samples. With the result
buffer and output stage empty and ``res_ready`` high, the result of spot ``k`` appears on the port (``res_valid`` high)
from edge ``w + 32 + 4k``, so the buffer-to-port delay is 4 cycles. The specification's limits are 44 cycles to the
first buffer write and 4 cycles between later ones.

At ``N`` = 8 and 16 spots a window takes 128 cycles at the full sample rate, so the block delivers 16 results in
every 128 cycles. ``res_valid`` stays high until the result is taken. A result on the port is replaced only after it has
been taken.

APB
---

APB transfers follow the AMBA APB protocol with wait states. The bridge holds one transfer and passes it to the core
by a request and acknowledge handshake. A transfer takes about 8 ``pclk`` cycles. ``apb_paddr[1:0]`` is ignored.
A read of an address that returns ``apb_pslverr`` gives zero data.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 10 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the intake takes samples
   * - 0x0004
     - ``WINDOW``
     - RW
     - 8
     - bits 6:0, samples of each spot in a window, 8 to 64. A write whose bits 6:0 hold another value ends with
       ``apb_pslverr`` and changes nothing
   * - 0x0008
     - ``STEP``
     - RW
     - 0
     - bits 7:0, sine table step between samples of one spot
   * - 0x000C
     - ``OFFSET``
     - RW
     - 0
     - bits 11:0, ADC latency in cycles, taken off the window's centroid time
   * - 0x0010
     - ``LOW_LIMIT``
     - RW
     - 0
     - bits 31:0, a spot whose sum is at or below this value is a low signal
   * - 0x0014
     - ``ZREF``
     - RW
     - 0
     - bits 31:0, Z reference, two's complement
   * - 0x0018
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``SEQ_ERR``, bit 1 ``OVERFLOW``, bit 2 ``ENC_GAP``; sticky, a 1 written clears a bit, a new event in the
       same cycle wins
   * - 0x001C
     - ``INFO``
     - RO
     - 
     - bits 4:0 ``NUM_SPOTS``, bits 24:16 results in the buffer and output stage, bits 31:28 ``REVISION``
   * - 0x0020
     - ``SPOT_MASK``
     - RW
     - 0
     - bits ``NUM_SPOTS`` - 1 to 0, one for each spot. A spot whose bit is set has no result written into the
       result buffer (engineering change 1)
   * - 0x0040 + 4s
     - ``PHASE[s]``
     - RW
     - 0
     - bits 7:0, sine table address of spot ``s`` at the first sample of a window, ``s`` below ``NUM_SPOTS``
   * - 0x1000 + 4a
     - ``SINE[a]``
     - RW
     - none
     - bits 15:0, sine table entry ``a``, 0 to 255, two's complement. Only while ``ENABLE`` is low, otherwise the
       transfer ends with ``apb_pslverr`` and has no effect
   * - 0x2000 + 32e + 4k
     - ``COEF[e][k]``
     - RW
     - none
     - bits 23:0, coefficient ``k`` (0 to 4) of entry ``e`` = 16 x spot + segment, two's complement. All 256
       entries exist, whatever ``NUM_SPOTS`` is

Every other address, and a write to ``INFO``, ends with ``apb_pslverr`` and has no effect. Unused bits read as zero
and are ignored when written.

``REVISION`` is 0 in release 1.3 and 1 from engineering change 1 on.

The sine address of spot ``s`` at its sample ``i`` of a window (``i`` from 0) is ``PHASE[s] + i x STEP``, modulo 256,
with the values of ``PHASE[s]`` and ``STEP`` when the sample arrives.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A coefficient entry changes only as a whole. Writes of coefficients 0 to 3 go into a staging register that also keeps
the entry number and a written flag for each of the four. A write to an entry other than the staged one first clears the
flags and takes the new entry number. The write of coefficient 4 commits the staged coefficients 0 to 3 and the new
coefficient 4 to the table, in one cycle within 4 cycles, if the staged entry is the same and all four flags are set,
and then clears the flags. Otherwise it changes nothing, the staging register included, and ends with ``apb_pslverr``. A
core reset clears the flags. To change one coefficient, you write all five. A read returns the committed table, never
the staging register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - APB commit against a calibrator read of the same entry
     - the calibrator's read has priority. The commit takes the next free cycle, within 4 cycles. A read sees
       the whole old entry or the whole new entry, never a mix
   * - APB read of a coefficient against the calibrator
     - the calibrator has priority, the APB read waits for a free cycle
   * - encoder write against a position read of the delay line
     - the write has priority, the read waits one cycle. The write never changes an entry that the read needs
   * - result write against a read of the result buffer into the output stage
     - the write has priority, the read waits
   * - APB access to ``SINE`` while ``ENABLE`` is high
     - ends with ``apb_pslverr``, no effect
   * - APB write to ``WINDOW``, ``STEP`` or ``PHASE`` while a window is open
     - ``WINDOW`` takes effect at the next window start. ``STEP`` and ``PHASE`` take effect from the next sample
   * - APB write to ``LOW_LIMIT``, ``OFFSET`` or ``ZREF`` while results are in flight
     - each result uses the value at the cycle that its stage reads it, so results near the write may use either
       value. Change them while ``ENABLE`` is low and 100 cycles after the last sample
   * - APB write to ``SPOT_MASK`` while results are in flight (engineering change 1)
     - each result uses the value at its buffer write edge (see Spot mask). A result written during the transfer
       may use either value. Results already in the buffer or the output stage are delivered whatever the new value
   * - ``STATUS`` clear against a new event on the same bit
     - the event wins, the bit stays set
   * - APB transfer while the core is in reset
     - ends with ``apb_pslverr``, no effect
   * - APB transfer while ``presetn`` is low
     - no response. A transfer that the core had already accepted is carried out

Resets
------

``presetn`` asserts asynchronously at its port. ``rst_core_n`` asserts and releases through the core's two-stage
synchronizer, so ``clk_core`` must run for it to act. The core and the APB bridge are reset independently.

``rst_core_n`` reaches the core logic through a two-stage synchronizer on ``clk_core``, which delays both its assertion
and its release by two cycles, so that every register that feeds a memory input is cleared at the same clock edge. The
core is in reset from the second edge at which ``rst_core_n`` is sampled low to the second edge at which it is sampled
high, both edges included, so an ADC or encoder sample on either is ignored. The first sample taken is the one on the
next edge. The minimum length of ``rst_core_n`` is 12 ``clk_core`` cycles and 4 ``pclk`` cycles, with both clocks
running: two cycles to assert through the synchronizer, the longest pipeline handshake, and three ``pclk`` cycles for
the APB bridge to see the reset.

While the core is in reset:

- ``res_valid`` is low, the result buffer and output stage are empty afterwards, and no ``status.lost`` is kept.
- ADC and encoder samples are ignored, and the delay line holds no valid run afterwards.
- Every register takes its reset value, ``STATUS`` is clear and the staging flags are clear.
- The sine and coefficient tables keep their contents. A coefficient commit or ``SINE`` write that meets the reset
  is carried out whole or not at all, and no other entry changes. Its transfer ends with ``apb_pslverr`` if the bridge
  sees the reset before the acknowledge, even where it was carried out.
- An APB transfer to any address ends with ``apb_pslverr`` and has no effect. A transfer that the bridge had passed to
  the core before the reset, and that the core had not carried out, is dropped.

The first cycle after the core leaves reset, the intake takes samples only once ``ENABLE`` is written, the encoder input
takes samples, and ``res_ready`` is ignored until ``res_valid`` is high. The bridge sees the core leave reset through
its synchronizer, so an APB transfer whose setup phase comes within 3 ``pclk`` cycles after the core leaves reset either
ends with ``apb_pslverr`` and has no effect, or is carried out. This holds for every register, ``SPOT_MASK`` included.

``presetn`` clears the APB bridge and asserts asynchronously. Its release passes through a two-stage synchronizer on
``pclk``. The minimum length of ``presetn`` is 3 ``pclk`` cycles. A transfer may start in any ``pclk`` cycle after
``presetn`` rises. The bridge answers it once its synchronizer has released. After ``presetn`` the bridge starts no new
request until the core's acknowledge of any earlier request has returned low. The held address and data registers have
no reset, so a transfer that the core has already seen completes with stable data. The core registers and the pipelines
are not affected by ``presetn``.

In test mode (``scan_mode`` high) both reset ports act directly on the registers, without the synchronizers.
