SPARE_CELLS := flow/spare_cells.csv
SPARES_USED := flow/spares_used.txt
SPARE_MIN_GROUPS := 16
SPARE_REACH_UM := 400
SPARE_PICTURE := doc/spares.png

.PHONY: check-spares spare-picture

# spare groups on the final layout: mix, places, ties, open outputs, clock and reach
# spares listed in SPARES_USED keep only the mix, place and reach checks
check-spares:
	$(call check_input,$(CHECK_DEF))
	python3 scripts/check_spares.py $(CHECK_DEF) $(CHECK_LEFS) --cells $(SPARE_CELLS) \
	    --used $(SPARES_USED) --min-groups $(SPARE_MIN_GROUPS) --reach $(SPARE_REACH_UM)

spare-picture:
	$(call check_input,$(CHECK_DEF))
	python3 scripts/spare_picture.py $(CHECK_DEF) $(SPARE_PICTURE) $(CHECK_LEFS) --width 900
