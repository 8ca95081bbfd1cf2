# Kingpost model build

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
CPPFLAGS += -Iinclude

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
HEADERS := $(wildcard include/kingpost/*.hpp)

all: $(BUILD)/libkingpost.a $(BUILD)/kpmodel

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libkingpost.a: $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/kpmodel: tools/kpmodel.cpp $(BUILD)/libkingpost.a $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(BUILD)/libkingpost.a -o $@

clean:
	rm -rf $(BUILD)/obj $(BUILD)/libkingpost.a $(BUILD)/kpmodel

.PHONY: all clean
