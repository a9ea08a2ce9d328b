# Trial of the run record Clock power, skew and cells of release 1.0 (attempt A12), not part of the flow: the
# estimates before the tree take the LEF's cut resistance, as extraction does.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
