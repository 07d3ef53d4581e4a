# ROUTER SETTINGS
# The router's repair would also buffer against crosstalk, which no limit of the block asks
# for. Left on, it strung about 45 buffers on the reset recovery path of a six-lane trial and
# missed setup there, so it is turned off for the clock tree and routing stages.
set_signoff_parts -noise_cures 0
