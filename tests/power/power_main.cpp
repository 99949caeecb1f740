// Power window simulation

#include <cmath>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vpower_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  std::string match = context->commandArgsPlusMatch(name);
  return match.empty() ? "" : match.substr(std::strlen(name) + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vpower_tb>(context.get());

  // Activity file and where it stops
  // One SAIF is written from time zero up to the window's start or up to its
  // end, because Verilator's SAIF writer counts state times from zero whenever
  // it is opened. The window's activity is the difference of the two files.
  std::string saif_path = plusarg(context.get(), "saif=");
  std::string until = plusarg(context.get(), "saif_until=");
  if (saif_path.empty() || (until != "start" && until != "end")) {
    std::fprintf(stderr, "power_main: needs +saif=<file> and +saif_until=start|end\n");
    return 2;
  }
  VerilatedSaifC saif;
  bench->trace(&saif, 99);
  saif.open(saif_path.c_str());
  bool tracing = true;

  const double ns_per_tick = std::pow(10.0, context->timeprecision() + 9);
  bool opened = false, closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    if (tracing) saif.dump(context->time());

    // Window marks
    if (!opened && bench->window_open) {
      opened = true;
      std::printf("WINDOW start_ns %.3f\n", context->time() * ns_per_tick);
      if (until == "start") {
        saif.close();
        tracing = false;
        std::printf("power_main: activity up to the window start in %s, stopping\n", saif_path.c_str());
        break;
      }
    }
    if (opened && !closed && !bench->window_open) {
      closed = true;
      std::printf("WINDOW end_ns %.3f\n", context->time() * ns_per_tick);
      saif.close();
      tracing = false;
      std::printf("power_main: activity up to the window end in %s\n", saif_path.c_str());
    }

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  std::fflush(stdout);

  if (!opened || (until == "end" && !closed)) {
    if (tracing) saif.close();
    std::printf("power_main: FAIL, the window %s\n", opened ? "never closed" : "never opened");
    return 1;
  }
  return 0;
}
