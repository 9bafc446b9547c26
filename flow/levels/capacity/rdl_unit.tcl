# Release 1.4 reuses release 1.1's top, with its alarm ECO, as laid out.
