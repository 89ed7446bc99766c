Release 1.2, bench and model: nothing yet.
