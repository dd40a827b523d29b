# ============================================================================
# flag_exchange_ooc.py : clock target for the exchange timing run
# ============================================================================
# A third above the 120 MHz core clock.

ctx.addClock("clk_core", 160)
