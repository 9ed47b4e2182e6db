is not release 1.3's
