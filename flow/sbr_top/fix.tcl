# sbr_top routing repair after the ECO round

# Nets with a wire on M1 to M5 within 2 um of a marker are routed again. The top's ECO
# round ended on two M2 shorts in the crossbar's frame multiplexers, which the
# router's later passes did not clear (run 40).
set ::env(FIX_RIPUP_UM) 2.0
