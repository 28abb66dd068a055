# The timer's command line for mk/flat_timing.mk. The router's timer joins the
# top's and the block's parasitics at the block pins, which OpenSTA does not.

FLAT_TIMER ?= $(LAYPNR) -no_init -no_splash -threads 4 -exit
