# The partition instances drop the RTL parameter, which their views do not have
setparam -unset STREAMS t:fhlt_port
