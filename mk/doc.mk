# ==============================================================================
# doc.mk    Documents must parse without a docutils warning
# ==============================================================================

PYTHON ?= python3

DOC_RST = $(sort $(wildcard doc/*.rst) tests/top/README.rst $(shell find runs -name '*.rst'))

.PHONY: doc-check

test: doc-check

# A missing docutils module or document fails like a warning does, and the
# count is printed so that an empty list cannot pass unnoticed.
doc-check:
	@test -n "$(strip $(DOC_RST))" || { echo "doc-check: no documents found"; exit 1; }
	@$(PYTHON) -c "import docutils" || { echo "doc-check: docutils is not importable"; exit 1; }
	@failed=0; \
	for file in $(DOC_RST); do \
	  $(PYTHON) -m docutils --halt=warning "$$file" > /dev/null || { echo "doc-check: FAIL $$file"; failed=$$((failed + 1)); }; \
	done; \
	echo "doc-check: $$(( $(words $(DOC_RST)) - failed )) of $(words $(DOC_RST)) documents parse"; \
	test $$failed -eq 0
