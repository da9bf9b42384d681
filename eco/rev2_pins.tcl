# RELEASED PINS

# Release 2.0 is a drop-in for the releases before it, so every pin takes the place, layer and
# size that the release 1.0 build gave it. That build's own pin placement is read back as it
# was written, and the pin placer then has no pin left to place.
source $::env(FC_RELEASED_PINS)
