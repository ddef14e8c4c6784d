# Content stamps

STAMP_DIR ?= build/stamps

# A stamp whose date moves only when the content of its files changes, so
# that a stage is redone for a changed input and not for a touched one.
content = $(STAMP_DIR)/$(1).sha256$(eval $(call content_rule,$(1),$(2)))

define content_rule
$(STAMP_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:
