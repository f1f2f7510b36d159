Veena-CRG clock arrivals
========================

Each macro clock pin and each lane clock pin of the top is planned at the mean register arrival of its clock less the internal latency that its own view gives at that corner, and must lie within 25 ps of that plan (Veena-CRG specification, section Clock plan). The tables on this page are generated, and this copy is from the rebuild of both levels at commit 8ab4628 (runs/top-rebuild.rst). The report that ``make handoff`` built for release 1.0 at commit b9d9ee5 (runs/release-1.0.rst) has the same tables. ``make clock-arrivals`` times the routed block flat at the slow and the fast corner with ``scripts/clock_report.tcl``, reading both levels' routed netlists with sign-off's extracted parasitics, and measures the hold buffers in both levels' final databases with ``scripts/cell_budgets.tcl``. ``scripts/clock_arrivals.py`` then joins the results in ``build/flat/clock_arrivals.txt``, and the target fails when a figure is beyond its limit or an input is missing. A lane's clock pin has no timing point of its own in the flat design, so its arrival is read at the lane's clock input buffer, the only load on the pin inside the lane. When you change either level's layout, run the target again and copy its tables here.

Clock pins
----------

Macro and lane clock pins, each within 25 ps of its plan at both corners

===================================  ====  =================  ==========  ==========  ==========  ==========  ===========  ===========  ========  ========  ======
Instance                             Pin   Shape              Latency SS  Latency FF  Planned SS  Planned FF  Achieved SS  Achieved FF  Error SS  Error FF  Window
===================================  ====  =================  ==========  ==========  ==========  ==========  ===========  ===========  ========  ========  ======
g_bank[0].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        284.9       173.2       282.0        170.5        -3.0      -2.7      PASS
g_bank[0].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        269.9       165.1       271.4        165.2        +1.5      +0.1      PASS
g_bank[1].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        284.9       173.2       280.2        171.1        -4.7      -2.2      PASS
g_bank[1].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        269.9       165.1       264.6        164.9        -5.4      -0.2      PASS
g_bank[2].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        284.9       173.2       281.8        176.7        -3.1      +3.5      PASS
g_bank[2].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        269.9       165.1       272.8        167.9        +2.9      +2.8      PASS
g_bank[3].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        284.9       173.2       279.5        173.3        -5.4      +0.1      PASS
g_bank[3].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        269.9       165.1       258.8        163.4        -11.2     -1.6      PASS
g_bank[4].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        284.9       173.2       290.6        178.7        +5.7      +5.5      PASS
g_bank[4].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        269.9       165.1       258.3        162.8        -11.7     -2.3      PASS
u_lane0/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       318.1        183.8        +18.2     +2.5      PASS
u_lane0/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       317.2        183.0        +17.3     +1.7      PASS
u_lane1/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       318.3        187.0        +18.3     +5.7      PASS
u_lane1/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       317.4        186.2        +17.4     +4.8      PASS
u_lane2/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       315.9        182.3        +15.9     +1.0      PASS
u_lane2/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       314.9        181.5        +15.0     +0.2      PASS
u_lane3/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       314.8        186.3        +14.9     +5.0      PASS
u_lane3/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        299.9       181.4       313.9        185.5        +14.0     +4.2      PASS
u_lane0                              clk   crg_lane           133.4       82.6        191.5       112.4       191.2        109.6        -0.3      -2.8      PASS
u_lane1                              clk   crg_lane           133.4       82.6        191.5       112.4       192.2        113.4        +0.7      +1.0      PASS
u_lane2                              clk   crg_lane           133.4       82.6        191.5       112.4       187.8        107.6        -3.7      -4.8      PASS
u_lane3                              clk   crg_lane           133.4       82.6        191.5       112.4       188.8        112.8        -2.7      +0.4      PASS
===================================  ====  =================  ==========  ==========  ==========  ==========  ===========  ===========  ========  ========  ======

Registers
---------

Registers, insertion at most 350 ps and skew within 80 ps

========  ======  =========  =====  =====  =====  ====  ======
Clock     Corner  Registers  Min    Mean   Max    Skew  Limits
========  ======  =========  =====  =====  =====  ====  ======
clk       SS      9968       304.9  324.9  347.2  42.3  PASS
clk       FF      9968       181.0  194.9  213.7  32.7  PASS
ring_clk  SS      122        114.2  118.4  120.9  6.7   PASS
ring_clk  FF      122        61.3   65.9   68.5   7.2   PASS
========  ======  =========  =====  =====  =====  ====  ======

Hold buffers
------------

Hold buffers, under 10% of cell area

===================  ===============  ============  ======================  =========  =====
Level                Cell area (um2)  Hold buffers  Hold buffer area (um2)  Share (%)  Limit
===================  ===============  ============  ======================  =========  =====
crg_lane             1430.6           1205          87.8                    6.14       PASS
veena_crg own cells  7368.5           1757          128.1                   1.74       PASS
block (4 lanes)      13091.0          6577          479.5                   3.66       PASS
===================  ===============  ============  ======================  =========  =====
