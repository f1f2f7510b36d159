Veena-CRG clock arrivals
========================

Each macro clock pin and each lane clock pin of the top is planned at the mean register arrival of its clock less the internal latency that its own view gives at that corner, and must lie within 25 ps of that plan (Veena-CRG specification, section Clock plan). The tables on this page are generated, and this copy is from the build of commit 390df82's make signoff. ``make clock-arrivals`` times the routed block flat at the slow and the fast corner with ``scripts/clock_report.tcl``, reading both levels' routed netlists with sign-off's extracted parasitics, and measures the hold buffers in both levels' final databases with ``scripts/cell_budgets.tcl``. ``scripts/clock_arrivals.py`` then joins the results in ``build/flat/clock_arrivals.txt``, and the target fails when a figure is beyond its limit or an input is missing. A lane's clock pin has no timing point of its own in the flat design, so its arrival is read at the lane's clock input buffer, the only load on the pin inside the lane. When you change either level's layout, run the target again and copy its tables here.

Clock pins
----------

Macro and lane clock pins, each within 25 ps of its plan at both corners

===================================  ====  =================  ==========  ==========  ==========  ==========  ===========  ===========  ========  ========  ======
Instance                             Pin   Shape              Latency SS  Latency FF  Planned SS  Planned FF  Achieved SS  Achieved FF  Error SS  Error FF  Window
===================================  ====  =================  ==========  ==========  ==========  ==========  ===========  ===========  ========  ========  ======
g_bank[0].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        275.6       166.3       282.6        169.2        +7.0      +2.9      PASS
g_bank[0].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        260.6       158.2       264.1        162.1        +3.5      +3.9      PASS
g_bank[1].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        275.6       166.3       273.5        167.1        -2.1      +0.8      PASS
g_bank[1].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        260.6       158.2       260.5        157.8        -0.1      -0.4      PASS
g_bank[2].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        275.6       166.3       280.1        168.9        +4.5      +2.6      PASS
g_bank[2].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        260.6       158.2       255.3        145.0        -5.2      -13.2     PASS
g_bank[3].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        275.6       166.3       284.9        175.4        +9.4      +9.0      PASS
g_bank[3].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        260.6       158.2       261.2        157.8        +0.7      -0.4      PASS
g_bank[4].u_bank.u_crc_ram.u_macro   clk   fakeram7_256x34    40.0        21.7        275.6       166.3       277.1        173.4        +1.5      +7.0      PASS
g_bank[4].u_bank.u_meta_ram.u_macro  clk   fakeram_256x64     55.0        29.9        260.6       158.2       276.6        169.7        +16.1     +11.5     PASS
u_lane0/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       306.1        178.9        +15.5     +4.4      PASS
u_lane0/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       305.2        178.1        +14.6     +3.6      PASS
u_lane1/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       302.4        175.5        +11.9     +1.0      PASS
u_lane1/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       301.5        174.7        +11.0     +0.2      PASS
u_lane2/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       309.1        180.3        +18.5     +5.8      PASS
u_lane2/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       308.2        179.5        +17.6     +5.0      PASS
u_lane3/u_context.u_ctx_ram.u_macro  rclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       309.1        180.7        +18.5     +6.2      PASS
u_lane3/u_context.u_ctx_ram.u_macro  wclk  fakeregfile_64x64  25.0        13.6        290.6       174.5       308.2        179.9        +17.6     +5.4      PASS
u_lane0                              clk   crg_lane           132.9       82.4        182.6       105.7       179.1        104.5        -3.5      -1.3      PASS
u_lane1                              clk   crg_lane           132.9       82.4        182.6       105.7       176.7        102.0        -6.0      -3.7      PASS
u_lane2                              clk   crg_lane           132.9       82.4        182.6       105.7       181.7        105.8        -0.9      +0.1      PASS
u_lane3                              clk   crg_lane           132.9       82.4        182.6       105.7       183.4        107.3        +0.8      +1.6      PASS
===================================  ====  =================  ==========  ==========  ==========  ==========  ===========  ===========  ========  ========  ======

Registers
---------

Registers, insertion at most 350 ps and skew within 80 ps

========  ======  =========  =====  =====  =====  ====  ======
Clock     Corner  Registers  Min    Mean   Max    Skew  Limits
========  ======  =========  =====  =====  =====  ====  ======
clk       SS      9968       279.1  315.6  339.3  60.2  PASS
clk       FF      9968       170.6  188.1  204.9  34.3  PASS
ring_clk  SS      122        116.1  118.5  120.0  4.0   PASS
ring_clk  FF      122        62.9   65.9   67.4   4.6   PASS
========  ======  =========  =====  =====  =====  ====  ======

Hold buffers
------------

Hold buffers, under 10% of cell area

===================  ===============  ============  ======================  =========  =====
Level                Cell area (um2)  Hold buffers  Hold buffer area (um2)  Share (%)  Limit
===================  ===============  ============  ======================  =========  =====
crg_lane             1401.7           808           58.9                    4.20       PASS
veena_crg own cells  7390.5           1583          115.4                   1.56       PASS
block (4 lanes)      12997.3          4815          351.0                   2.70       PASS
===================  ===============  ============  ======================  =========  =====
