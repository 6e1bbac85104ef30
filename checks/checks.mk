# the project's own checks on built results
.PHONY: check-floorplan
