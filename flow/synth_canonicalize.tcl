# REGISTER IDENTITY
# Flip-flops are marked keep so that opt_merge never folds equal registers into one, which had left the RTL
# comparison without a partner for one of each pair (the two clk_host synchronizers of adc_reset_warn among them).
# Constant flip-flops are still removed and state machines still recoded.
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dlatch} {t:$adlatch} {t:$dlatchsr}
