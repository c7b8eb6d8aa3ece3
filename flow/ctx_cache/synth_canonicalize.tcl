# The partition is hardened from its own RTL defaults, so its instances carry no parameters.
# Without this the black box keeps a parameter list that netlist readers of OpenROAD and OpenSTA reject.
setparam -unset LOCK_ENTRIES t:ctx_bank
