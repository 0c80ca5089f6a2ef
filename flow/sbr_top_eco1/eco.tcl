# sbr_top ECO 1 repair settings

# The top's margin, as in its own ECO stage. The partition scan inputs already carry
# their delay cells from the released database, so none are padded again.
set ::env(ECO_HOLD_MARGIN_PS) 5
