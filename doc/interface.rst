==============================================================
vcat_ddc Interface
==============================================================

1 Ports
=======

vcat_ddc has five interfaces: the telecom bus from the pointer
processor, the output stream to the GFP demapper, the LCAS return to the
source-side block, the AHB-Lite slave for control, and the test pins. The
function of the block is given in the vcat_ddc Specification, and this
document gives what is seen at its ports and registers.

1.1 Port list
-------------

The ports are listed below. Bits are ordered [msb:0], and every output
except scan_out comes straight from a flip-flop. Budgets are external
delays in the func mode, counted from the mean clock arrival at the
registers, with minimum delays of 0 ns.

=============== ==== ===== ======== ================== ==========================================
Name            Dir  Width Clock    Timing budget      Meaning
=============== ==== ===== ======== ================== ==========================================
clk             in   1              103 MHz clock      core and AHB clock
rst_n           in   1     clk      asserted           core reset, active low, also HRESETn
                                    asynchronously,
                                    release timed
clk_bus         in   1              77.76 MHz clock    telecom bus clock, asynchronous to clk
rst_bus_n       in   1     clk_bus  asynchronous       bus reset, active low
bus_data        in   8     clk_bus  input 5.1 ns       byte of the current timeslot
bus_spe         in   1     clk_bus  input 5.1 ns       byte belongs to the SPE of its timeslot
bus_j1          in   1     clk_bus  input 5.1 ns       byte is J1 of its timeslot
bus_c1          in   1     clk_bus  input 5.1 ns       first byte of timeslot 0 of a frame
out_data        out  64    clk      output 4.4 ns      output word, first byte in out_data[7:0]
out_group       out  3     clk      output 4.4 ns      group of the word, 0 to 5
out_valid       out  1     clk      output 4.4 ns      word valid
out_ready       in   1     clk      input 4.9 ns       demapper ready
ahb_hsel        in   1     clk      input 5.3 ns       slave select
ahb_haddr       in   12    clk      input 5.3 ns       byte address, bits [1:0] ignored
ahb_htrans      in   2     clk      input 5.3 ns       transfer type
ahb_hwrite      in   1     clk      input 5.3 ns       write
ahb_hsize       in   3     clk      input 5.3 ns       transfer size, 3'b010 only
ahb_hwdata      in   32    clk      input 5.3 ns       write data
ahb_hready      in   1     clk      input 5.3 ns       bus ready, from the fabric
ahb_hreadyout   out  1     clk      output 5.3 ns      slave ready
ahb_hrdata      out  32    clk      output 5.3 ns      read data
ahb_hresp       out  1     clk      output 5.3 ns      1 = ERROR
irq             out  1     clk      output 5.3 ns      interrupt, level, active high
lcas_mst        out  72    clk      output 4.4 ns      MST per group and sequence number,
                                                       1 = FAIL
lcas_rs_ack     out  6     clk      output 4.4 ns      RS-Ack per group, toggles
mbist_start     in   1     clk      input 4.4 ns       BIST start on a rising edge
mbist_done      out  1     clk      output 4.4 ns      BIST finished
mbist_fail      out  1     clk      output 4.4 ns      a bank failed in the last BIST run
scan_en         in   1              static in func     scan shift enable
test_mode       in   1              static in func     test mode
scan_in         in   8     shift    input 4.4 ns       scan chain inputs
scan_out        out  8     shift    output 4.4 ns      scan chain outputs
=============== ==== ===== ======== ================== ==========================================

The chains are stitched in the flow, so in the RTL scan_in is unread and
scan_out is tied to 0.

1.2 Output values in reset
--------------------------

Every output takes the value below while its reset is asserted and keeps
it until the logic behind it changes it. ahb_hreadyout is high in reset,
as AHB-Lite requires of a slave.

=============== ============ ===========================================
Output          Reset value  Note
=============== ============ ===========================================
out_data        0
out_group       0
out_valid       0
ahb_hreadyout   1
ahb_hrdata      0
ahb_hresp       0
irq             0
lcas_mst        all ones     no member is accepted, so every bit is FAIL
lcas_rs_ack     0
mbist_done      0            low while BIST runs and after reset
mbist_fail      0
=============== ============ ===========================================

2 Telecom Bus
=============

The bus is sampled on the rising edge of clk_bus, one byte a cycle, in
the format of section 3 of the Specification. The block never stalls the
bus. Bytes are dropped while rst_bus_n or rst_n is asserted, while no
timeslot is provisioned, and until the first bus_c1 after either of
these ends. A bus_c1 in any cycle sets the timeslot counter to 0, so a
bus_c1 out of step with the frame moves every timeslot and the
provisioned ones lose lock. On a path failure (AIS-P or LOP-P) the
pointer processor must go on marking the timeslot's SPE and J1 bytes and
send all-ones, so that the member loses multiframe lock.

3 Output Stream
===============

A word is transferred in a cycle in which out_valid and out_ready are
both high. While out_valid is high and out_ready is low, out_data and
out_group hold, and out_valid stays high until the word is transferred,
except at rst_n. The X
words of a round leave in order with no word of another round between
them, and out_group gives the group of each word. The byte order within
and across words is given in section 6.2 of the Specification. out_ready
may stay low for any time. When it stays low long enough for the rings
to fill, the overrun rule of section 5.5 of the Specification applies.

4 LCAS Return
=============

lcas_mst[12g + s] carries the MST of the member of group g with
sequence number s, and lcas_rs_ack[g] carries the RS-Ack of LCAS group g
as a toggle. Both follow section 4.5 of the Specification and are levels
in the clk domain.

5 BIST and Test Pins
====================

A BIST run is requested by a 0 to 1 change of mbist_start between two
rising edges of clk. A level that is already high when rst_n is
released counts as such a change and starts a run. mbist_done falls when a run
starts and rises when it ends, and mbist_fail then reports whether any
bank failed. Both hold until the next accepted start.

In the func mode scan_en and test_mode are held at 0. In the shift mode
both are 1, both clock ports carry the 25 MHz shift clock, every clock
gate is open and every reset synchronizer passes its reset pin through.

6 AHB-Lite Slave
================

6.1 Transfers
-------------

The slave is 32 bits wide and decodes ahb_haddr[11:2]. An address phase
is taken in a cycle with ahb_hsel, ahb_htrans[1] and ahb_hready all high,
so NONSEQ and SEQ transfers are served alike and IDLE and BUSY get a
zero-wait OKAY. Every transfer takes exactly one wait state. The cycles
of a single transfer are shown below.

====== ================================== =====================================
Cycle  Master                             Slave
====== ================================== =====================================
1      address phase with ahb_hsel,       ahb_hreadyout high
       ahb_htrans, ahb_haddr, ahb_hwrite,
       ahb_hsize and ahb_hready high
2      ahb_hwdata valid (write)           ahb_hreadyout low, ahb_hresp 0
3      ahb_hwdata held (write)            ahb_hreadyout high, ahb_hresp 0,
                                          ahb_hrdata valid (read)
====== ================================== =====================================

A write takes effect at the clock edge that ends cycle 2, the first
cycle of the data phase, with the data on ahb_hwdata in that cycle. The
address phase of the next transfer may fall in cycle 3, so transfers
follow each other every two cycles. A read
that follows a write returns the written value. ahb_hrdata is valid only
in the last cycle of a read's data phase. A write or an ERROR transfer
sets it to 0 in that cycle, and between transfers it holds.

6.2 Errors and unmapped addresses
---------------------------------

A transfer with ahb_hsize other than 3'b010 gets an ERROR response in two
cycles, the first with ahb_hresp high and ahb_hreadyout low and the
second with both high. Such a write has no effect. Reads of unmapped
addresses return 0 and writes to them are ignored, with an OKAY
response. Writes to read-only registers other than the counters are
ignored.

7 Registers
===========

7.1 Register map
----------------

The registers are listed below. Offsets are in bytes, t is a timeslot
from 0 to 11 and g is a group from 0 to 5. Every register resets to 0,
except ID. Reserved bits read 0 and ignore writes.

=============== ===================== =========== ============================
Offset          Name                  Access      Function
=============== ===================== =========== ============================
0x000           ID                    RO          identification
0x004           CONTROL               W           BIST start
0x008           BIST_STATUS           RO          BIST state and result
0x00C           BIST_FAIL_BANK        RO          failing banks
0x010           ALARM                 W1C         alarm events
0x014           IRQ_ENABLE            RW          interrupt mask
0x040 + 4t      TS_CONFIG[t]          RW          provisioning of a timeslot
0x080 + 4g      GROUP_CONFIG[g]       RW          mode of a group
0x0C0 + 4t      TS_STATUS[t]          RO          state of a timeslot
0x100 + 4g      GROUP_STATUS[g]       RO          state of a group
0x140 + 4g      OVERRUN_COUNT[g]      RO, WC      overruns of a group
0x180 + 4t      CRC_ERROR_COUNT[t]    RO, WC      bad control packets
0x1C0 + 4g      WORD_COUNT[g]         RO, WC      output words of a group
=============== ===================== =========== ============================

The access codes are explained below.

====== ================================================================
Code   Meaning
====== ================================================================
RO     read only
RW     read and write
W      write only, the field reads 0
W1C    read, and a 1 written to a bit clears it
RO, WC read only, and a write of any data clears the whole register
====== ================================================================

7.2 ID
------

ID identifies the block.

====== ========== ====== ============ ====================================
Bits   Field      Access Reset        Description
====== ========== ====== ============ ====================================
31:0   id         RO     0x0DDC_0100  block identification
====== ========== ====== ============ ====================================

7.3 CONTROL
-----------

CONTROL starts a BIST run.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
0      bist_start W      0      1 starts a BIST run, refused while any
                                timeslot is provisioned
31:1   reserved
====== ========== ====== ====== ==========================================

7.4 BIST_STATUS
---------------

BIST_STATUS shows the state of the BIST controller and the result of the
last run.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
0      active     RO     0      a run is in progress
1      done       RO     0      the last run has ended, cleared at a start
2      fail       RO     0      a bank failed in the last run
3      refused    RO     0      the last start was refused, cleared at an
                                accepted start
31:4   reserved
====== ========== ====== ====== ==========================================

7.5 BIST_FAIL_BANK
------------------

BIST_FAIL_BANK shows which banks failed in the last run. It is cleared at
every accepted start.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
11:0   bank       RO     0      bit n set when bank n failed
31:12  reserved
====== ========== ====== ====== ==========================================

7.6 ALARM
---------

ALARM records events. A bit is set by its event and stays set until a 1
is written to it.

====== ============= ====== ====== =======================================
Bits   Field         Access Reset  Description
====== ============= ====== ====== =======================================
11:0   lom           W1C    0      bit t set when timeslot t loses lock,
                                   and for every provisioned timeslot at
                                   a bus-domain reset
17:12  loa           W1C    0      bit 12 + g set when LOA of group g is
                                   raised
23:18  overrun       W1C    0      bit 18 + g set at an overrun of group g
24     bist_done     W1C    0      a BIST run has ended
25     bist_refused  W1C    0      a BIST start was refused
31:26  reserved
====== ============= ====== ====== =======================================

7.7 IRQ_ENABLE
--------------

IRQ_ENABLE selects the alarms that drive irq. irq is the registered OR of
ALARM and IRQ_ENABLE bit by bit, so it follows a change of either one
cycle later.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
25:0   enable     RW     0      bit n enables ALARM bit n
31:26  reserved
====== ========== ====== ====== ==========================================

7.8 TS_CONFIG
-------------

TS_CONFIG[t] provisions timeslot t. A provisioned timeslot whose group
is 6 or 7 is monitored (lock, CRC, status) but its bank is neither
written nor read.

====== ============ ====== ====== ========================================
Bits   Field        Access Reset  Description
====== ============ ====== ====== ========================================
0      provisioned  RW     0      timeslot is provisioned
3:1    reserved
6:4    group        RW     0      group 0 to 5, or 6 and 7 for no group
31:7   reserved
====== ============ ====== ====== ========================================

7.9 GROUP_CONFIG
----------------

GROUP_CONFIG[g] sets the mode of group g.

====== ============ ====== ====== ========================================
Bits   Field        Access Reset  Description
====== ============ ====== ====== ========================================
0      lcas_enable  RW     0      the group uses LCAS
31:1   reserved
====== ============ ====== ====== ========================================

7.10 TS_STATUS
--------------

TS_STATUS[t] shows the state of timeslot t. It reads 0 while the
timeslot is unprovisioned.

====== ============= ====== ====== =======================================
Bits   Field         Access Reset  Description
====== ============= ====== ====== =======================================
0      locked        RO     0      multiframe lock
1      held_out      RO     0      held out of the read limit for delay
3:2    reserved
7:4    decoded_ctrl  RO     0      CTRL of the last good packet, 0 in a
                                   group without LCAS
15:8   sq            RO     0      accepted SQ
19:16  applied_ctrl  RO     0      CTRL in force at the read position,
                                   which a failed member keeps. NORM in a
                                   group without LCAS once the member has
                                   an SQ, 0 in groups 6 and 7
31:20  reserved
====== ============= ====== ====== =======================================

7.11 GROUP_STATUS
-----------------

GROUP_STATUS[g] shows the state of group g.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
0      reading    RO     0      the group issues rounds
1      loa        RO     0      loss of alignment
3:2    reserved
7:4    x          RO     0      number of payload members (section 4.2
                                of the Specification), which is X in
                                force at the read position while the
                                group reads
31:8   reserved
====== ========== ====== ====== ==========================================

7.12 OVERRUN_COUNT
------------------

OVERRUN_COUNT[g] counts the overruns of group g and stops at 0xFFFF.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
15:0   count      RO, WC 0      overruns, saturating
31:16  reserved
====== ========== ====== ====== ==========================================

7.13 CRC_ERROR_COUNT
--------------------

CRC_ERROR_COUNT[t] counts the bad control packets of timeslot t, those
with a bad CRC or a CTRL code that the Specification does not list
(section 3.4), and stops at 0xFFFF.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
15:0   count      RO, WC 0      bad packets, saturating
31:16  reserved
====== ========== ====== ====== ==========================================

7.14 WORD_COUNT
---------------

WORD_COUNT[g] counts the output words of group g transferred on the
output stream. It wraps from 0xFFFF_FFFF to 0.

====== ========== ====== ====== ==========================================
Bits   Field      Access Reset  Description
====== ========== ====== ====== ==========================================
31:0   count      RO, WC 0      words transferred, wrapping
====== ========== ====== ====== ==========================================

8 Requests That Meet
====================

8.1 Registers
-------------

The outcomes where an AHB access meets an event on the same register are
given below.

=============================================== ==========================================
Requests                                        Outcome
=============================================== ==========================================
W1C of an ALARM bit and the event that sets     the bit stays set
it, in one cycle
Write to a counter and an increment, in one     the counter reads 1 afterwards
cycle
Increment of a counter at its highest value     OVERRUN_COUNT and CRC_ERROR_COUNT stay at
                                                0xFFFF, WORD_COUNT wraps to 0
Read of a counter, ALARM or a status register   order free. The read returns either
and an update, in the cycle the read data is    the value before or after that update
taken
Write to IRQ_ENABLE and an alarm event, in one  irq follows both one cycle later
cycle
=============================================== ==========================================

8.2 Provisioning
----------------

The outcomes of provisioning changes during traffic are given below.
Every other timeslot and group carries on byte for byte.

=============================================== ==========================================
Request                                         Outcome
=============================================== ==========================================
Provisioning a timeslot                         acquisition starts at its next J1, and it
                                                joins its group as the Specification gives
                                                (sections 3.5, 4 and 5)
Unprovisioning a timeslot                       its writes stop at once, its H4 and member
                                                state reset, and its MST bit shows FAIL.
                                                It leaves its group's rounds after the
                                                rounds already issued have left, and X
                                                drops from the next round issued. No LOM
                                                alarm is raised
Change of the group field of a provisioned      as unprovisioning, then provisioning in
timeslot                                        the next cycle
Change of lcas_enable of a group with           as unprovisioning every member of the
provisioned members                             group, then provisioning them in the next
                                                cycle
Write of TS_CONFIG or GROUP_CONFIG that leaves  no effect
its value unchanged
Provisioning write while BIST is active         not blocked. The register takes the value
                                                at once, the timeslot stays out of
                                                operation while the run lasts, and
                                                acquisition starts at its first J1 after
                                                the run ends
An LCAS change and unprovisioning of the same   unprovisioning wins
member, in one cycle
=============================================== ==========================================

8.3 BIST
--------

The outcomes of BIST requests that meet provisioning or another start are
given below.

=============================================== ==========================================
Requests                                        Outcome
=============================================== ==========================================
BIST start, by pin or register, while any       refused. BIST_STATUS.refused and
timeslot is provisioned                         ALARM.bist_refused are set, and
                                                mbist_done, mbist_fail, BIST_STATUS.done
                                                and fail and BIST_FAIL_BANK are unchanged.
                                                Traffic is unaffected
BIST start while a run is active                ignored
mbist_start edge and a CONTROL write, in one    one run
cycle
mbist_start edge and a TS_CONFIG write that     order free. The start is refused, or the
provisions a timeslot, in one cycle             run starts and the timeslot waits for its
                                                end
=============================================== ==========================================

8.4 Bank port and output
------------------------

The outcomes where requests meet on a bank or at the output are given
below. None of them loses, repeats or reorders a byte.

=============================================== ==========================================
Requests                                        Outcome
=============================================== ==========================================
Bank write and read, in one cycle               the read goes first and the write follows
                                                in the next cycle, unseen at the ports
out_ready low across a round                    the round stops and resumes where it
                                                stopped, and no word of another round
                                                enters between its words
A change boundary reached while earlier rounds  the staged rounds keep the X and ranks of
are staged or held by out_ready                 their read
out_ready low for longer than the rings can     overrun, as section 5.5 of the
hold                                            Specification gives
Overrun condition and LOA raised for one group  LOA stops the group, and whether the
in one cycle                                    overrun is also recorded is free
=============================================== ==========================================

8.5 Resets
----------

The outcomes of a reset during a transfer and of an access just after a
reset are given below. The minimum length of each reset is given in
section 7.2 of the Specification.

=============================================== ==========================================
Case                                            Outcome
=============================================== ==========================================
rst_n during an AHB data phase                  the transfer is abandoned and the
                                                registers reset
rst_n while out_valid is high                   out_valid falls at once and the word is
                                                not transferred
rst_n during traffic                            as section 7.2 of the Specification gives,
                                                with the bus side dropping bytes
rst_bus_n during traffic                        the FIFO is flushed, every provisioned
                                                timeslot raises LOM and reacquires, rounds
                                                already issued leave, the AHB port is
                                                unaffected
TS_CONFIG write that takes effect between the   whether that timeslot's LOM bit is set is
assertion of rst_bus_n and the setting of the   free
LOM alarms
AHB transfer in the first cycle after rst_n     taken. A write takes effect, and where it
rises                                           reaches logic still in reset, when that
                                                logic is released
AHB transfer in the first cycle after rst_bus_n taken as at any other time
rises
mbist_start high when rst_n rises               one run, as for a rising edge
=============================================== ==========================================
