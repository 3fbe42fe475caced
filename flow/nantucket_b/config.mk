# Nantucket-CMP revision B on ORFS
# Revision A's logic in an outline whose north edge is lower, to leave the controller a strip
# across the die. Revision B takes every setting of revision A and changes only those below.
# Its flow starts from revision A's synthesized netlist (the Makefile's synthesis stage at
# LEVEL=b), so the settings of synthesis have no effect here.

include flow/nantucket/config.mk

# Floorplan
# Revision A's width and south edge, and the north edge lowered until standard cells, taps and
# macros fill 55% of the core (flow/scripts/core_size.py). The macro row stays on the south
# core edge, and the pins on the west, east and south edges keep revision A's places.
export DIE_AREA := $(shell python3 $(SCRIPT_DIR)/core_size.py die --level b)
export CORE_AREA := $(shell python3 $(SCRIPT_DIR)/core_size.py core --level b)

# Routed ECO
# Run b01 (revision B at 72b0f8c) ended its three rounds 4.98 ps short of setup on three
# endpoints of the record queue (-94.3 ps routed, then -76.5, -7.7 and -5.0 ps after each
# round), so revision B has up to four rounds.
export ECO_ROUNDS = 4
