# 1.5 GHz grade: the core clock's period (ps), which the functional mode files take
set clk_period 666
