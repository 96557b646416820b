# Four-state simulation of the reset check: poppy starts every register at X
FOUR_STATE_SEED ?= 1
FOUR_STATE_SIM   = poppy sim --timescale 1ns/1ps --seed $(FOUR_STATE_SEED)
