# Stand-in sign-off steps for make signoff-tally-test: a pass, an open run and a failure, each printing the verdict
# line as signoff prints it.
signoff-run-fakepass:
	@echo "SIGNOFF PASS fakepass: 29 passed; not applicable: frozen"
signoff-run-fakeopen:
	@echo "SIGNOFF OPEN fakeopen: 28 passed; open: routing"
signoff-run-fakefail:
	@echo "SIGNOFF FAIL fakefail (not signed off): 28 passed; failed: slack"; exit 1
