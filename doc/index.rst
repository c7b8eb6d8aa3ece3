=========
ctx_cache
=========

The documents of the connection context cache:

- `Connection context cache <spec.rst>`_: the specification, with the floorplan, clocking, power and the derivation of
  the main sizes and margins.
- `ctx_cache interface <interface.rst>`_: the ports and registers, and the outcome of every operation.
- `Design review <design_review.rst>`_: the review's findings and later changes, with their fixes and tests.
- `Integration notes <integration.rst>`_: the views, clocks, resets, power and pins for chip integration.
