Memory test of the final netlists
=================================

The memory test of all 14 SRAMs runs over the TAP on the routed netlists of both
levels together, the partition's netlist in each of the four instances, with the
kit's cell and SRAM models. It is ``make check-mbist-netlist`` (``scripts/mbist_netlist.sh``
and ``tb/checks/mbist_tb.sv``). The record below is from the closing run close_1, on
the partition's final netlist (``6_final.v``) and a netlist written from the
top's final database, the layouts that part_close_1 and top_close_1 signed off::

    scripts/mbist_netlist.sh build/checks/mbist build/flow_part/6_final.v build/checks/netlist/compass_acq.v 7:1 12:0

The bench releases the resets, resets the TAP and shifts three instructions:

===========  =====  ==========================================================
Instruction  IR     Data register
===========  =====  ==========================================================
MBIST_STATUS 1001   16 bits read before the run: 0x0000
MBIST_START  1000   1 bit, written 1
MBIST_STATUS 1001   16 bits polled every 50 TAP cycles until done, then once more
===========  =====  ==========================================================

MBIST_STATUS holds done (bit 0), busy (bit 1) and one fail bit for each SRAM (bits 2
to 15). Each run ends 26.4 us after the TAP reset, about 3,700 cycles of clk at
140 MHz, after six polls. A planted fault holds read data bit 7 of one SRAM at a
value, and must fail that SRAM alone.

============  =============  ===========================
Run           MBIST_STATUS   Result
============  =============  ===========================
clean         0x0001         all 14 SRAMs pass
SRAM 7 at 1   0x0201         only SRAM 7 fails
SRAM 12 at 0  0x4001         only SRAM 12 fails
============  =============  ===========================

::

    run clean:
        MBIST_STATUS before the run 0x0000
        MBIST_STATUS 0x0001 after 6 polls, 26.4 us
        MBIST PASS all 14 SRAMs pass
    run 7:1:
        fault: SRAM 7 read data bit 7 stuck at 1
        MBIST_STATUS 0x0201 after 6 polls, 26.4 us
        MBIST PASS exactly SRAM 7 reported failing
    run 12:0:
        fault: SRAM 12 read data bit 7 stuck at 0
        MBIST_STATUS 0x4001 after 6 polls, 26.4 us
        MBIST PASS exactly SRAM 12 reported failing
    MBIST-NETLIST PASS all 14 SRAMs pass, and each of 2 planted faults is reported in its own SRAM alone

The check was seen to fail on a partition netlist with one read data pin of
``u_psum_ram1`` left open (runs/checks.rst, Memory test of the netlists).
