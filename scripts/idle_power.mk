.PHONY: check-idle-power check-idle-power-cases

# idle against full-load standard-cell power, from the workload run's windows
check-idle-power:
	python3 scripts/idle_power.py

check-idle-power-cases:
	! python3 scripts/idle_power.py --edit tests/cases/idle_power_tile_clock_on.sed > $(CHECKS)/power/tile_clock_on.log
	grep -q "^idle_power: FAIL, idle power is .* of full load" $(CHECKS)/power/tile_clock_on.log
