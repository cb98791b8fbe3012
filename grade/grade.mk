# 900 MHz grade: the counter revision's RTL, synthesized and laid out anew at 1.110 ns

GRADE_LEVELS := $(addsuffix _900,$(LEVELS))

# Stages and views of each level
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),900)))
$(foreach part,$(PARTITIONS),$(eval $(call view_rules,$(part),$(VIEW_STAGE),900)))
$(eval $(call view_rules,sb_top,final,900))
