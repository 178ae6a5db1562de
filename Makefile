# Gatineau-ATG implementation
SHELL := /bin/bash
BUILD ?= build

.PHONY: all test model bench place signoff
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/route.mk
include scripts/checks.mk
include signoff/signoff.mk
