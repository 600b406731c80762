Release run of 1.0
==================

Run ``signoff_efa3ae9``: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit efa3ae9, the release commit, with an empty ``build/`` and the
lock folder beside the clone, eight threads for synthesis and layout, then
``make views VIEWS_RUN=signoff_efa3ae9`` on the same build. The flow run took
about 45 minutes. The verdict was SIGNOFF OPEN: 28 checks passed, and
``electrical`` stays open with two slew misses, which ``signoff/pending``
lists. Of the own checks, the clock tree check fails on insertion delay; the
cell checks, scan shift and four-state simulations pass, and every self test
rejects its bad cases.

Its figures equal those of run ``signoff_66a75b6`` in every row of that
record (``runs/signoff.csv`` unchanged, the same flow reports, and a routed
DEF equal line for line but for its header); only the ``lock`` check, which
had nothing to compare there, now passes.

Report lines::

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_patch_fetch.g_ring_line[28].line_data[106]$_DFF_P_/SCD 1.019 ns (at most 1), hold26792/X 1.019 ns (at most 1)
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   SIGNOFF OPEN icecap_me (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  insertion_delay: 5.588 ns at most (u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK), mean 5.296, over 17085 pins; limit 3.500
   pass  skew: 0.639 ns from u_coarse.u_window.window[7][2][1]$_DFF_P_/CLK to u_patch_fetch.g_ring_line[39].line_data[84]$_DFF_P_/CLK; limit 0.700
   pass  hold_buffers: 40107 um2, 4.78% of 838558 um2 of standard cells; limit 8.00%
   scan shift: pass (8 chains, 4458 cycles)
   four-state: pass
   build/pnr/final.v: all 182436 instances approved

Views::

   # icecap_me views of run signoff_efa3ae9
   # commit efa3ae9ec92f719d1f26681722d617c70b4740f6, 0 tracked files changed in the work tree
   # layout build/pnr
   c14b0c29d012c482ea1fe7e074538f030e00703f907cbbdb9e2fe1d7e077efd6  icecap_me.gds
   3ee3b3d630573e286e89e59a57d9c5c8745f9397741516e4e123ef780827c3d7  icecap_me.lef
   14224a0c6432e759c839219b24163fc46cb05c429a2457814a6b0cd843af9362  icecap_me.v
   5ecb155a7cfcedca8ab0991761a8e768a0bb4e9952b8a253e9667c88a3e7909a  icecap_me.sdc
   7d8cb1fe0274edf398d65b99b292ccdc383de69e64c203f296742a5e0f2cf651  icecap_me_shift.sdc
   3fe898607b89bbd1383d2cca479701df726d833f792864c27584ce2a52ccc74b  icecap_me_scan_chains.txt
   ed26e599a79efe7fd2e78f4f416ddc410c6ce1e0a23879e866c9d1b9b6bef413  icecap_me_ss.lib
   f573eaf988c4cf2ffd500c0f0dcba78cf3ef24054b9d947a52778e71f44ff4d9  icecap_me_tt.lib
   6c8f844c24d52a43238d178bfc1edbfa04f2f95672c9618435692146cd8245be  icecap_me_ff.lib
   24b22a88d1f47d82efceef29a728f90bd8f8b8dc84c5f96237d8273a9c9079ce  icecap_me_ss.spef
   3064f141573057f2e1c20ffaee3d7b14299cf4075a73b0921b69ab614902cc18  icecap_me_tt.spef
   09844d50aed5ac71722f8c14e6f854198fbe30482309036e603ff725f995064b  icecap_me_ff.spef

Every view but the GDS has the checksum of run ``signoff_66a75b6``'s; the
GDS differs in 2,178 bytes, which by their places (12 bytes in each record
header group) are the date stamps of its library and structure records. ``make views`` read each view back
and ended "views check rejects the bad cases".

Unchecked: timing, power and IR figures that involve the SRAMs rest on their
typical-only view; the four-state simulation covers an idle block after reset
with register reads, not traffic.
