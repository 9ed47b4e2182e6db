is not release 1.2's
