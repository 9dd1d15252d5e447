# a stage reruns when the content of its inputs changes, not their dates: each stage depends on a stamp
# that holds the checksums of its input files and of its config.mk up to the next stage's section, and
# the stamp is rewritten only when those change
.PHONY: FORCE
FORCE:

# the stamp is written while make expands the recipe, so that make -n also brings the stamps up to date
# and lists only the stages that would run; paths are relative to the checkout, so that a build restored
# under another checkout keeps its stamps, and a result that make -n has not made yet enters the stamp
# as sha1sum's error line
# ADOPT_STAMPS=1 dates every stamp back, which takes an existing build as made from the present inputs
define stage_stamp
$(1): $(2) $(3) FORCE
	+$$(shell mkdir -p $$(@D) && \
	  { sha1sum $(patsubst $(CURDIR)/%,%,$(2)) 2>&1; sed -n '1,/^# $(4)$$$$/p' $(3) | sha1sum; } > $$@.new && \
	  { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; } $(if $(ADOPT_STAMPS),&& touch -d @0 $$@) || \
	  echo false)
endef

# no stage runs while a build is adopted
adopt_guard = $(if $(ADOPT_STAMPS),$(error $@ would be made, so the build cannot be adopted))
