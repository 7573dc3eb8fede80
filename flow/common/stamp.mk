# Make helpers that several levels' rules share

# Write a stamp of the prerequisites' content, and touch it only when that
# content changes, so that a step that follows the stamp reruns on new
# content and never on a new date alone, as in a new checkout
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Scripts of the held route (b0.mk), which B0's patches and the top's slew
# ECO (top.mk) both use
B0_HELD = flow/b0/wire_copy.tcl flow/b0/held_1_special.tcl flow/b0/held_2_route.tcl flow/b0/held_3_splice.tcl \
  flow/b0/held_4_check.tcl
