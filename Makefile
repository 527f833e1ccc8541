# Flow state synchronizer

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 4

include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: place
