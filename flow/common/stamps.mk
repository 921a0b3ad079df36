# SOURCE STAMPS
# A stage is rebuilt when the content of one of its sources changes, not its date, so that a build
# folder kept from an earlier checkout serves a new checkout of the same files. Each source has a
# stamp under build/stamps holding its checksum; the stamp is rewritten, and its date moved, only
# when the checksum changes, and the stages depend on the stamps instead of the sources.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

.PHONY: stamps-force
.PRECIOUS: $(STAMPS)/%.md5
$(STAMPS)/%.md5: % stamps-force
	@mkdir -p $(@D)
	@sum=$$(md5sum < $< | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; echo "changed: $<"; fi

# Every committed file's stamp, written in one make before steps that run side by side, so that no
# two makes write one stamp at once.
.PHONY: stamps
stamps: $(call stamp,$(shell git ls-files))
