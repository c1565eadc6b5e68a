// Never asserts the core reset, so the core domain keeps unknown state after the ports open
+core_reset_cycles=0
