def pytest_configure(config):
    config.addinivalue_line("markers", "long: the 100,000-block covariance run (deselect with -m 'not long')")
