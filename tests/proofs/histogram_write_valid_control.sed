s/wire event_ready = event_valid & ~clear_active;/wire event_ready = event_valid;/
