# seq_site in standby
#
# In standby the top clamps the site's outputs, stops its clock and holds it in reset, and the board may switch
# its supply off, so the site has nothing of its own to time. What it does see of standby runs at the full rate:
# the entry, which asserts its reset with the clock running, and the power-up, which releases the reset with the
# clock running before the clamps open. Both are the functional paths, so this mode repeats the functional
# constraints, and the top's standby mode stops the site's clock.

source [file join [file dirname [info script]] seq_site.func.sdc]
