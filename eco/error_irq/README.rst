Release 1.4's ERROR interrupt, made in metal only on release 1.3's routed top
(specification, "Release 1.4: the error interrupt in metal"). Since release
1.5 the interrupt is in the RTL and no target reads these files. They run at
commit b35e2a7 (``git checkout b35e2a7 && make signoff``), where
``eco_source.py`` and ``gds_layers.py`` stand in ``scripts/``,
``qra_top_error_irq.toml`` in ``signoff/`` and ``bypass_scan.py`` and
``tie_pin.py`` in ``tests/faults/``.
