// ----------------------------------------------------------------------------
// power_main.cpp : netlist simulation writing SAIF over the power window
// ----------------------------------------------------------------------------

#include <cmath>
#include <cstdio>
#include <fstream>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower.h"

static bool opening = false;
static bool closing = false;

extern "C" void power_window_open() { opening = true; }
extern "C" void power_window_close() { closing = true; }

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string found = context->commandArgsPlusMatch(name.c_str());
  return found.empty() ? found : found.substr(name.size() + 1);
}

// Verilator's SAIF writer starts every bit at 0, so a bit that is high when
// the window opens gains one transition that never happened. The snapshot
// taken at that instant holds exactly those, and they are taken off here.
static bool subtract_snapshot(const std::string& window_file, const std::string& snapshot_file) {
  std::ifstream window(window_file);
  std::ifstream snapshot(snapshot_file);
  const std::string corrected_file = window_file + ".corrected";
  std::ofstream corrected(corrected_file);
  if (!window || !snapshot || !corrected) return false;

  std::string window_line;
  std::string snapshot_line;
  while (std::getline(window, window_line)) {
    if (!std::getline(snapshot, snapshot_line)) return false;
    const size_t window_toggles = window_line.find("(TC ");
    if (window_toggles == std::string::npos) {
      corrected << window_line << '\n';
      continue;
    }
    const size_t window_name = window_line.find("(T0 ");
    const size_t snapshot_name = snapshot_line.find("(T0 ");
    const size_t snapshot_toggles = snapshot_line.find("(TC ");
    if (snapshot_toggles == std::string::npos || window_name != snapshot_name
        || window_line.compare(0, window_name, snapshot_line, 0, snapshot_name) != 0)
      return false;
    const unsigned long long count = std::stoull(window_line.substr(window_toggles + 4));
    const unsigned long long spurious = std::stoull(snapshot_line.substr(snapshot_toggles + 4));
    if (spurious > count) return false;
    corrected << window_line.substr(0, window_toggles) << "(TC " << count - spurious << "))\n";
  }
  corrected.close();
  std::remove(snapshot_file.c_str());
  return std::rename(corrected_file.c_str(), window_file.c_str()) == 0;
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->threads(1);
  context->traceEverOn(true);
  context->commandArgs(argc, argv);
  const std::unique_ptr<Vpower> top{new Vpower{context.get(), ""}};

  const std::string saif_file = plusarg(context.get(), "power_saif=");
  const std::string snapshot_file = saif_file + ".snapshot";
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  VerilatedSaifC snapshot;
  VerilatedSaifC saif;
  bool opened = false;
  bool closed = false;
  uint64_t start = 0;

  // SAIF times count from the window's start, so that its DURATION is the
  // window and the state durations leave out the time before it
  while (!context->gotFinish()) {
    top->eval();
    if (opening && !opened && !saif_file.empty()) {
      top->trace(&snapshot, 99);
      snapshot.open(snapshot_file.c_str());
      snapshot.dump(0);
      snapshot.close();
      top->trace(&saif, 99);
      saif.open(saif_file.c_str());
      start = context->time();
      opened = true;
      VL_PRINTF("POWER window_open_ns %.3f\n", start / units_per_ns);
    }
    if (saif.isOpen()) saif.dump(context->time() - start);
    if (closing && saif.isOpen()) {
      saif.close();
      closed = true;
      VL_PRINTF("POWER window_close_ns %.3f\n", context->time() / units_per_ns);
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!closed) {
    VL_PRINTF("POWER window_incomplete\n");
    return 1;
  }
  if (!subtract_snapshot(saif_file, snapshot_file)) {
    VL_PRINTF("POWER snapshot_mismatch\n");
    return 1;
  }
  VL_PRINTF("POWER saif_written %s\n", saif_file.c_str());
  return 0;
}
