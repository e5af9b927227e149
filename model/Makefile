.PHONY: all tools

all:
	bash run.sh

tools:
	apt-get install -y rumur
