// A bench stand-in for the design description case of make test-checks
