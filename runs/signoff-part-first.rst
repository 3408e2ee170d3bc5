First whole sign-off of the routed partition
============================================

This was the first whole run of ``signoff run signoff/decode_part.toml`` on
the routed partition, with the M5 supply straps at a pitch of 5.4 um. Every
layout and timing check passed, but static IR drop missed the partition's
0.5% share on both rails, at the quantization register file::

    OPEN  ir           0 of 2 items passed, 354 s
            fail drop/VDD: 0.909 % (at most 0.5), 6.36 mV at u_quant_table.u_macro (34.906, 126.48)
            fail drop/VSS: 0.67443 % (at most 0.5), 4.72 mV at u_quant_table.u_macro (34.906, 126.48)

The bench run ``test=sparse`` failed in the same run and took coverage and
mutants with it. That was a fault of the testbench, since mended, and not of
the layout.

Cause
-----

``fakeregfile_64x64`` is 8.36 um wide and brings its supplies out on 18 M4
rails. With straps every 5.4 um only one VDD and one VSS strap crossed it, so
its whole current came through the 18 M4 to M5 vias of that one pair. The
cells beside the file, fed through the same strap, came to 3.1 mV.

Fix
---

The partition's grid now has its M5 straps every 2.7 um, so that every macro
is crossed by at least three pairs. They take 12% of the M5 tracks instead
of 6%, and M5 is 11% used at global route, so routing did not suffer. The
top joins the partition's straps by via stacks wherever its own cross them,
so the finer pitch needs no change there.

===========================  ==================  ==================
Figure                       Straps at 5.4 um    Straps at 2.7 um
===========================  ==================  ==================
IR drop, worst rail          0.909% (6.36 mV)    0.464% (3.25 mV)
M5 pin shapes, VDD / VSS     63 / 66             126 / 129
Setup WNS at SS, func (ps)   +154.7              +173.5
Hold WNS at FF (ps)          +10.1               +10.3
Router markers               0                   0
===========================  ==================  ==================

The drop is for the workload's 52.7 mW at TT, static, with each supply fed
ideally over its M5 pin shapes. The macros' power is what their Liberty and
the limits' 4 mW and 2 mW state, so both figures are estimates.
