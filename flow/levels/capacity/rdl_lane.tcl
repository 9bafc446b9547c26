# Release 1.4 reuses release 1.1's lanes as laid out.
