# The router's command line for the layout stages of mk/flow.mk

PNR ?= $(LAYPNR) -no_init -no_splash -threads 8 -exit
